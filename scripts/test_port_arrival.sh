#!/usr/bin/env bash
# The port arrival check on small reports: the release itself and a shift at
# the typical corner pass; 60 ps at the fast corner or a missing figure fails.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/port_arrival
failed=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 scripts/port_arrival.py "$cases/release.json" --reference "$work/reference.json" --write "small release" > /dev/null

expect() {
    local status=$1 report=$2 label=$3
    python3 scripts/port_arrival.py "$cases/$report" --reference "$work/reference.json" > "$work/out.txt" 2>&1
    if [ $? -eq "$status" ]; then
        echo "PASS $label"
    else
        cat "$work/out.txt"
        echo "FAIL $label"
        failed=1
    fi
}

expect 0 release.json "the release's own arrivals pass"
expect 0 late_typ.json "100 ps at the typical corner passes"
expect 1 late_fast.json "60 ps at the fast corner fails"
expect 1 missing.json "a missing figure fails"
exit "$failed"

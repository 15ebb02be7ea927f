#!/usr/bin/env bash
# The block's IR share check on small reports: fed and within the share
# passes; over the share, fed over whole straps, or with no ir check fails.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/ir_share
failed=0

expect() {
    local status=$1 report=$2 label=$3
    python3 scripts/ir_share.py "$cases/$report" --limit 1.5 > /dev/null
    if [ $? -eq "$status" ]; then
        echo "PASS $label"
    else
        echo "FAIL $label"; failed=1
    fi
}

expect 0 fed.json "a fed drop within the share passes"
expect 1 over_share.json "a drop over the share fails"
expect 1 whole_straps.json "a drop over whole straps fails"
expect 1 no_ir.json "a report without the ir check fails"
exit "$failed"

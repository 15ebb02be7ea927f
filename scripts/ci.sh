#!/usr/bin/env bash
# CI steps in order; a step that fails is counted and the rest still run.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "--- $name FAILED ($((SECONDS - start)) s)"
    fi
}

step cases make cases-check
step scripts make script-tests
step bench make bench-ci
step synthesis make synth
step placement make layout-netlist layout-floorplan layout-place
step placed-design make layout-check-placed
step floorplan make check-floorplan
step equivalence make eq-placed
step early make early
step derivative-b-synthesis make b-synth
step derivative-b-placement make b-place
step derivative-b-floorplan make b-check-floorplan
step derivative-b-early make b-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

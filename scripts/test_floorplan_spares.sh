#!/bin/sh
# The chain part of the floorplan check on a small layout: a used spare flop
# may stand in a chain, a used one out of the chains is named, and a list
# that disagrees with the layout fails.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scripts/spare_chains
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_check() {
    status=0
    python3 scripts/check_floorplan.py "$cases/case.def" flow/config.mk "$cases/case.v" --only scan "$@" \
        > "$work/out.txt" 2>&1 || status=$?
}

expect() {
    # expected status, pattern, label
    if [ "$status" -eq "$1" ] && grep -q -- "$2" "$work/out.txt"; then
        echo "PASS: $3"
        passed=$((passed + 1))
    else
        cat "$work/out.txt"
        echo "FAIL: $3 (status $status)"
        failed=$((failed + 1))
    fi
}

# Correct list
run_check --used-spares "$cases/used.csv"
expect 0 '^PASSED: 0 failure(s), 1 warning(s)$' "the case passes with its list"
expect 0 '^PASS  chain 0 only on clk: 2 flops$' "the used spare flop stands in chain 0"
expect 0 '^PASS  used-spare list agrees with the layout: 3 used, 2 free' "row: spares used and free"
expect 0 '^WARN  spare_g001_flop_0 is not in a chain: used spare flop out (flop) for dout$' \
    "a used spare flop out of the chains is named"

# Lists that disagree with the layout
run_check --used-spares "$cases/used_missing.csv"
expect 1 '^FAIL  used-spare list agrees with the layout: spare_g000_flop_0 is wired into the logic but not in the used-spare list$' \
    "a list that leaves out a used spare fails"
expect 1 '^FAIL  no free spare in a chain: 1, such as spare_g000_flop_0$' "a spare in a chain left off the list fails"
run_check --used-spares "$cases/used_extra.csv"
expect 1 '^FAIL  used-spare list agrees with the layout: spare_g000_nand2_0 is listed as used (spare_hold (nand2)) but is not wired into the logic$' \
    "a list that names a free spare fails"
run_check
expect 1 '^FAIL  used-spare list agrees with the layout: spare_g001_flop_0 is wired into the logic' \
    "used spares without a list fail"
run_check --used-spares "$work/no_such.csv"
expect 1 '^FAIL  used-spare list read: used-spare list: .*No such file' "a missing list fails"

# The chained spare cut out: its multiplexer no longer follows scan_en
sed 's/( spare_g000_mux2_0 S ) + USE SIGNAL ;$/+ USE SIGNAL ;/; s/( spare_g000_mux2_0 A0 ) ( spare_g001_flop_0 D )/( spare_g000_mux2_0 A0 ) ( spare_g000_mux2_0 S ) ( spare_g001_flop_0 D )/' \
    "$cases/case.def" > "$work/cut.def"
status=0
python3 scripts/check_floorplan.py "$work/cut.def" flow/config.mk "$cases/case.v" --only scan \
    --used-spares "$cases/used.csv" > "$work/out.txt" 2>&1 || status=$?
expect 1 '^FAIL  chain 0 runs from scan_in\[0\] to scan_out\[0\]: 0 scan inputs after f0$' "a cut chain fails"
expect 1 '^WARN  spare_g000_flop_0 is not in a chain: used spare flop hold (flop) for hold$' "the cut-out spare flop is named"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

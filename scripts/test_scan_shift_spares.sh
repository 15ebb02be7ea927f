#!/bin/sh
# The scan shift simulation on a small netlist: a used spare flop shifts in
# its chain, a used one out of the chains is named, and a list that disagrees
# with the netlist fails.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scripts/spare_chains
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_sim() {
    netlist=$1
    shift
    status=0
    python3 scripts/scan_shift_sim.py "$netlist" "$cases/chains.json" --work "$work/sim" "$@" \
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
run_sim "$cases/case.v" --used-spares "$cases/used.csv"
expect 0 '^PASS  scan shift: 8 chains, 9 flops$' "the case passes with its list"
expect 0 '^PASS  chain 0 shifts through in 2 clocks' "the used spare flop shifts in chain 0"
expect 0 '^PASS  used-spare list agrees with the netlist: 3 used, 2 free' "row: spares used and free"
expect 0 '^WARN  spare_g001_flop_0 is not in a chain: used spare flop out (flop) for dout$' \
    "a used spare flop out of the chains is named"

# Lists that disagree with the netlist
run_sim "$cases/case.v" --used-spares "$cases/used_missing.csv"
expect 1 '^FAIL  used-spare list agrees with the netlist: spare_g000_flop_0 is wired into the logic but not in the used-spare list$' \
    "a list that leaves out a used spare fails"
expect 1 '^FAIL  no free spare in a chain: spare_g000_flop_0 in chain 0$' "a spare in a chain left off the list fails"
run_sim "$cases/case.v" --used-spares "$cases/used_extra.csv"
expect 1 '^FAIL  used-spare list agrees with the netlist: spare_g000_nand2_0 is listed as used (spare_hold (nand2)) but is not wired into the logic$' \
    "a list that names a free spare fails"
run_sim "$cases/case.v"
expect 1 '^FAIL  used-spare list agrees with the netlist: spare_g001_flop_0 is wired into the logic' \
    "used spares without a list fail"
run_sim "$cases/case.v" --used-spares "$work/no_such.csv"
expect 1 '^FAIL  used-spare list: .*No such file' "a missing list fails"

# The chained spare cut out: its multiplexer no longer follows scan_en
sed 's/\.S(scan_en), \.X(eco_d)/.S(din), .X(eco_d)/' "$cases/case.v" > "$work/cut.v"
run_sim "$work/cut.v" --used-spares "$cases/used.csv"
expect 1 '^FAIL  chain 0 traced: 0 scan inputs hang on f0 after 1 flops$' "a cut chain fails"
expect 1 '^FAIL  chain 0 shifts through in 2 clocks' "the cut chain does not shift through"
expect 1 '^WARN  spare_g000_flop_0 is not in a chain: used spare flop hold (flop) for hold$' "the cut-out spare flop is named"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

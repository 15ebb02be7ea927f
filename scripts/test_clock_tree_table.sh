#!/bin/sh
# The clock tree table must come out of three small corner logs and be
# refused for an unparsed figure, a missing corner or an unfinished session.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scripts
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
slow=$cases/clock_tree_slow.log
typ=$cases/clock_tree_typ.log
fast=$cases/clock_tree_fast.log

run_table() {
    status=0
    python3 scripts/clock_tree_table.py "$@" > "$work/out.txt" 2> "$work/err.txt" || status=$?
}

expect_pass() {
    if [ "$status" -eq 0 ] && grep -q "$1" "$work/out.txt"; then
        echo "PASS: $2"
        passed=$((passed + 1))
    else
        cat "$work/out.txt" "$work/err.txt"
        echo "FAIL: $2 (status $status)"
        failed=$((failed + 1))
    fi
}

expect_fail() {
    if [ "$status" -ne 0 ] && grep -q "$1" "$work/err.txt"; then
        cat "$work/err.txt"
        echo "PASS: $2"
        passed=$((passed + 1))
    else
        cat "$work/out.txt" "$work/err.txt"
        echo "FAIL: $2 (status $status)"
        failed=$((failed + 1))
    fi
}

# Good logs, given in any order
run_table "$fast" "$slow" "$typ"
expect_pass '^clk  *clk  *40  *12  *3-4  *0\.120  *0\.080  *0\.060  *1\.500  *0\.950  *0\.640$' "clock root row"
expect_pass '^u_fit\.u_gate\.u_cell  *clk  *24  *12  *4  *0\.060  *0\.040  *0\.030  *1\.530  *0\.970  *0\.655$' "clock gate row"
expect_pass '^axi_clk  *axi_clk  *8  *12  *2 ' "second clock row"
rows=$(grep -c '^[a-z]' "$work/out.txt")
[ "$rows" -eq 3 ] && status=0 || status=1
expect_pass 'Clock or gate' "three rows (found $rows)"

# Unparsed figure: a value that is no number, and a token without a key
sed 's/skew_ns=0.040/skew_ns=fast/' "$typ" > "$work/typ_value.log"
run_table "$slow" "$work/typ_value.log" "$fast"
expect_fail 'typ_value.log:5: skew_ns is not a number' "a figure that is no number is refused"

sed 's/ gates=0 levels_min=2/ gates=0 2/' "$slow" > "$work/slow_token.log"
run_table "$work/slow_token.log" "$typ" "$fast"
expect_fail "slow_token.log:6: cannot parse '2'" "a token without a key is refused"

sed 's/ slew_max_ns=0.027//' "$fast" > "$work/fast_short.log"
run_table "$slow" "$typ" "$work/fast_short.log"
expect_fail 'fast_short.log:6: missing slew_max_ns' "a figure without its fields is refused"

# Corners: one missing, one given twice
run_table "$slow" "$typ"
expect_fail 'no log of the fast corner' "a missing corner is refused"

run_table "$slow" "$typ" "$fast" "$typ"
expect_fail 'a second typ corner' "a corner given twice is refused"

# Session that stopped before its end line
grep -v '^FIGURE clock_tree_end' "$slow" > "$work/slow_cut.log"
run_table "$work/slow_cut.log" "$typ" "$fast"
expect_fail 'slow_cut.log: no end line' "a log without its end line is refused"

sed '/node=u_fit/d' "$fast" > "$work/fast_count.log"
run_table "$slow" "$typ" "$work/fast_count.log"
expect_fail 'end line counts 3 nodes, 2 found' "a log that lost a figure is refused"

# Logs of different layouts
sed 's/node=u_fit.u_gate.u_cell kind=gate clock=clk sinks=24/node=u_fit.u_gate.u_cell kind=gate clock=clk sinks=25/' \
    "$typ" > "$work/typ_sinks.log"
run_table "$slow" "$work/typ_sinks.log" "$fast"
expect_fail 'u_fit.u_gate.u_cell: sinks differs between the slow and typ corners' "logs of different layouts are refused"

# Log missing
run_table "$slow" "$typ" "$work/no_such.log"
expect_fail 'No such file' "a missing log is refused"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

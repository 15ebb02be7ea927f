#!/bin/sh
# The top of a small tree: a lone root stage above the branch, a gate's
# sinks one stage deeper, and refusals of a missing port and a cut DEF.
set -u
cd "$(dirname "$0")/.."

case_def=tests/cases/scripts/clock_tree_top.def
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_top() {
    status=0
    python3 scripts/clock_tree_top.py "$@" > "$work/out.txt" 2>&1 || status=$?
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

run_top "$case_def"
expect 0 '^clkbuf_0_clk sg13g2_buf_8 (stage) at (100.0, 150.0) um: 1 stage below, 4 sinks$' "the root stands alone above the branch"
expect 0 '^  clkbuf_1_clk sg13g2_buf_16 (stage) at (90.0, 90.0) um: 1 stage below, 4 sinks$' "the branch below it, with the gate"
expect 0 '^Sinks of clk by stages from the port: 2: 3, 3: 1$' "the gated flop is one stage deeper"
run_top "$case_def" --levels 2
expect 0 '^    gate sg13g2_slgcp_1 (gate) at (60.0, 60.0) um: 0 stages below, 1 sinks$' "the gate shown two levels down"

run_top "$case_def" --port axi_clk
expect 1 '^clock tree top: port axi_clk is on 0 nets$' "a missing port fails"
sed '/^END NETS/,$d' "$case_def" | sed '$d' > "$work/cut.def"
printf '    - gclk ( gate GCLK )\n' >> "$work/cut.def"
run_top "$work/cut.def"
expect 1 'clock tree top: .*cut.def: the nets section does not end$' "a DEF cut short fails"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

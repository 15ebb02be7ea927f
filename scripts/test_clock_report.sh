#!/bin/sh
# The clock tree report must find the roots, the gate and their sinks on a
# small netlist, and end with an error for a gate without sinks, a missing
# parasitics file or an unknown corner.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scripts
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
timer=${OPENROAD:-openroad}

run_report() {
    status=0
    CLOCK_CORNER=$1 CLOCK_VERILOG=$2 CLOCK_SPEF=$3 CLOCK_SDC=$cases/clock_report_small.sdc \
        "$timer" -no_init -exit -threads 1 flow/clock_report.tcl > "$work/out.txt" 2>&1 || status=$?
}

expect() {
    if { [ "$1" = pass ] && [ "$status" -eq 0 ]; } || { [ "$1" = fail ] && [ "$status" -ne 0 ]; }; then
        if grep -q "$2" "$work/out.txt"; then
            echo "PASS: $3"
            passed=$((passed + 1))
            return
        fi
    fi
    cat "$work/out.txt"
    echo "FAIL: $3 (status $status)"
    failed=$((failed + 1))
}

netlist=$cases/clock_report_small.v
spef=$cases/clock_report_small.spef

# Two roots and one gate
run_report typ_1p20V_25C "$netlist" "$spef"
expect pass '^FIGURE clock_tree corner=typ_1p20V_25C node=clk kind=clock clock=clk sinks=2 gates=1 levels_min=1 levels_max=1 ' \
    "clk root"
expect pass '^FIGURE clock_tree corner=typ_1p20V_25C node=u_gate_cell kind=gate clock=clk sinks=2 gates=0 levels_min=3 levels_max=3 ' \
    "gate below clk"
expect pass '^FIGURE clock_tree corner=typ_1p20V_25C node=axi_clk kind=clock clock=axi_clk sinks=1 gates=0 levels_min=1 ' \
    "axi_clk root through its delay cell"
expect pass '^FIGURE clock_tree_end corner=typ_1p20V_25C nodes=3$' "end line"

# Gate whose output drives nothing
sed 's/\.GCLK(clk_gated)/.GCLK()/' "$netlist" > "$work/gate_open.v"
run_report typ_1p20V_25C "$work/gate_open.v" "$spef"
expect fail '^ERROR clock_report: gate u_gate_cell drives no register or SRAM clock pin$' "a gate without sinks is refused"
if grep -q '^FIGURE clock_tree_end' "$work/out.txt"; then
    echo "FAIL: the failed session printed its end line"
    failed=$((failed + 1))
fi

# Missing parasitics, unknown corner
run_report typ_1p20V_25C "$netlist" "$work/no_such.spef"
expect fail 'ERROR clock_report: .*no_such.spef is missing' "a missing parasitics file is refused"

run_report slow_0p90V_150C "$netlist" "$spef"
expect fail "ERROR clock_report: unknown corner 'slow_0p90V_150C'" "an unknown corner is refused"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

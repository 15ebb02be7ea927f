#!/bin/sh
# The added-cell count must balance on a small layout and be refused for an
# unparsable component, a wrong component count or a missing netlist.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scripts
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_count() {
    status=0
    python3 scripts/flow_cells.py --def "$1" --netlist "$2" > "$work/out.txt" 2> "$work/err.txt" || status=$?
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

# Good layout: every kind of the case found, and the count balances
run_count "$cases/flow_cells_good.def" "$cases/flow_cells_netlist.v"
expect_pass '^balance: 4 synthesized + 6 added - 1 removed = 9, placed 9$' "the small layout balances"
for row in 'Hold delay cells at SRAM inputs *1 ' 'Other hold cells *1 ' 'Ties at SRAM pins *1 ' \
    'Ties at flop reset pins *1 ' '^other: spare9 (sg13g2_buf_1)$' 'Resized in place *2 '; do
    expect_pass "$row" "row: $row"
done

# Component without a master
run_count "$cases/flow_cells_bad_component.def" "$cases/flow_cells_netlist.v"
expect_fail 'flow_cells_bad_component.def:9: cannot parse' "an unparsable component is refused"

# Component count that the section does not hold
sed 's/^COMPONENTS 11 ;$/COMPONENTS 12 ;/' "$cases/flow_cells_good.def" > "$work/count.def"
run_count "$work/count.def" "$cases/flow_cells_netlist.v"
expect_fail 'COMPONENTS declares 12, 11 found' "a wrong component count is refused"

# Netlist missing
run_count "$cases/flow_cells_good.def" "$work/no_such_netlist.v"
expect_fail 'No such file' "a missing netlist is refused"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

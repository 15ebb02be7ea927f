#!/bin/sh
# The added-cell count must balance on a small layout, count the used spares
# as logic after the list, and be refused for a list that disagrees with the
# layout, an unparsable component, a wrong component count or a missing netlist.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scripts
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_count() {
    status=0
    python3 scripts/flow_cells.py --def "$@" > "$work/out.txt" 2> "$work/err.txt" || status=$?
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
run_count "$cases/flow_cells_good.def" --netlist "$cases/flow_cells_netlist.v"
expect_pass '^balance: 4 synthesized + 6 added - 1 removed = 9, placed 9$' "the small layout balances"
for row in 'Hold delay cells at SRAM inputs *1 ' 'Other hold cells *1 ' 'Ties at SRAM pins *1 ' \
    'Ties at flop reset pins *1 ' '^other: spare9 (sg13g2_buf_1)$' 'Resized in place *2 '; do
    expect_pass "$row" "row: $row"
done

# Spares and their tie are counted apart from the logic cells
sed -e 's/^COMPONENTS 11 ;$/COMPONENTS 14 ;/' -e 's/^NETS 3 ;$/NETS 4 ;/' \
    -e 's/^END COMPONENTS$/    - spare_g000_nand2_0 sg13g2_nand2_1 + PLACED ( 80160 11340 ) N ;\
    - spare_g000_flop_0 sg13g2_dfrbp_1 + PLACED ( 82080 11340 ) N ;\
    - tie_spare_g000 sg13g2_tielo + PLACED ( 80160 15120 ) FS ;\
END COMPONENTS/' \
    -e 's/^END NETS$/    - tie_spare_g000 ( tie_spare_g000 L_LO ) ( spare_g000_nand2_0 A ) ( spare_g000_flop_0 CLK ) ;\
END NETS/' "$cases/flow_cells_good.def" > "$work/spares.def"
run_count "$work/spares.def" --netlist "$cases/flow_cells_netlist.v"
expect_pass '^balance: 4 synthesized + 7 added - 1 removed = 10, placed 10$' "spares stay out of the balance"
for row in 'Free spare cells (spare_\*) *2 *59.9$' '^  sg13g2_dfrbp_1 *1 *0$' 'Ties at free spare cells *1 ' \
    '^placed logic cells 10 with 0 used spares, 2 free spares apart$'; do
    expect_pass "$row" "row: $row"
done

# Used spares
#
# Two spares of the layout are wired in place of the inverter's input: they
# are added logic after the list, and the other two stay free.
used="$cases/flow_cells_spares.def --netlist $cases/flow_cells_netlist.v --used-spares"
run_count $used "$cases/flow_cells_used.csv"
expect_pass '^balance: 4 synthesized + 9 added - 1 removed = 12, placed 12$' "used spares are in the balance"
for row in 'Spare cells used as logic *2 *12.7$' 'Free spare cells (spare_\*) *2 *59.9$' 'Ties at free spare cells *1 ' \
    '^  sg13g2_nand2_1 *1 *1$' '^  sg13g2_inv_1 *0 *1$' '^Spares *2 *2$' \
    '^placed logic cells 12 with 2 used spares, 2 free spares apart$'; do
    expect_pass "$row" "row: $row"
done
run_count $used "$cases/flow_cells_used_missing.csv"
expect_fail 'spare_g000_inv_0 is wired into the logic but not in the used-spare list' \
    "a list that leaves out a used spare is refused"
run_count $used "$cases/flow_cells_used_extra.csv"
expect_fail 'spare_g000_nand2_1 is listed as used (spare_pass (nand2)) but is not wired into the logic' \
    "a list that names a free spare is refused"
run_count "$cases/flow_cells_spares.def" --netlist "$cases/flow_cells_netlist.v"
expect_fail 'spare_g000_nand2_0 is wired into the logic but not in the used-spare list' \
    "used spares without a list are refused"
run_count $used "$work/no_such.csv"
expect_fail 'used-spare list: .*No such file' "a missing list is refused"

# Component without a master
run_count "$cases/flow_cells_bad_component.def" --netlist "$cases/flow_cells_netlist.v"
expect_fail 'flow_cells_bad_component.def:9: cannot parse' "an unparsable component is refused"

# Component count that the section does not hold
sed 's/^COMPONENTS 11 ;$/COMPONENTS 12 ;/' "$cases/flow_cells_good.def" > "$work/count.def"
run_count "$work/count.def" --netlist "$cases/flow_cells_netlist.v"
expect_fail 'COMPONENTS declares 12, 11 found' "a wrong component count is refused"

# Netlist missing
run_count "$cases/flow_cells_good.def" --netlist "$work/no_such_netlist.v"
expect_fail 'No such file' "a missing netlist is refused"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

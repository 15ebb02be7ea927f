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

# Spares and their tie are counted apart from the logic cells
sed -e 's/^COMPONENTS 11 ;$/COMPONENTS 14 ;/' -e 's/^NETS 3 ;$/NETS 4 ;/' \
    -e 's/^END COMPONENTS$/    - spare_g000_nand2_0 sg13g2_nand2_1 + PLACED ( 80160 11340 ) N ;\
    - spare_g000_flop_0 sg13g2_dfrbp_1 + PLACED ( 82080 11340 ) N ;\
    - tie_spare_g000 sg13g2_tielo + PLACED ( 80160 15120 ) FS ;\
END COMPONENTS/' \
    -e 's/^END NETS$/    - tie_spare_g000 ( tie_spare_g000 L_LO ) ( spare_g000_nand2_0 A ) ( spare_g000_flop_0 CLK ) ;\
END NETS/' "$cases/flow_cells_good.def" > "$work/spares.def"
run_count "$work/spares.def" "$cases/flow_cells_netlist.v"
expect_pass '^balance: 4 synthesized + 7 added - 1 removed = 10, placed 10$' "spares stay out of the balance"
for row in 'Spare cells (spare_\*) *2 *59.9$' '^  sg13g2_dfrbp_1 *1$' 'Ties at spare cells *1 ' \
    '^placed logic cells 10, spares 2 apart$'; do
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

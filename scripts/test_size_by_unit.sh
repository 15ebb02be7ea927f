#!/bin/sh
# The unit table must come from the kept-hierarchy report and be refused for a
# report without the match unit, a line it cannot parse or a missing file.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scripts
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_table() {
    status=0
    python3 scripts/size_by_unit.py --report "$1" --netlist "$cases/size_units_netlist.v" \
        --flat "$2" > "$work/out.txt" 2> "$work/err.txt" || status=$?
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

# Good report
run_table "$cases/size_units_cells.txt" "$cases/size_flat_cells.txt"
expect_pass '^difference: +491 cells' "the kept-hierarchy report gives the table"

# Match unit cut out of the report
run_table "$cases/size_missing_unit_cells.txt" "$cases/size_flat_cells.txt"
expect_fail 'u_match (trp_match) is missing from the report' "a report without the match unit is refused"

# Decimal comma in one cell line
sed 's/^\( *1923 *27829\)\.910 cells$/\1,910 cells/' "$cases/size_units_cells.txt" > "$work/comma.txt"
run_table "$work/comma.txt" "$cases/size_flat_cells.txt"
expect_fail 'cannot parse: 1923    27829,910 cells' "a line that cannot be parsed is refused"

# Flat report missing
run_table "$cases/size_units_cells.txt" "$work/no_such_cells.txt"
expect_fail 'No such file' "a missing flat report is refused"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/sh
# The power groups must add up on a small instance table and be refused for a
# missing column, a line that cannot be parsed, a total that is not the sum of
# its parts and a missing table or netlist.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scripts
table=$cases/power_groups_instances.tsv
netlist=$cases/power_groups_netlist.v
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_groups() {
    status=0
    python3 scripts/power_groups.py "$@" > "$work/out.txt" 2> "$work/err.txt" || status=$?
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

# Small table: every group found by master or instance name
run_groups "$table"
for row in 'group flop_plain *2 *1.5000 *0.3000 *0.0020 *1.8020 ' \
    'group flop_enable *1 .* 0.8010 ' 'group clock *3 .* 3.5020 ' 'group sram *1 .* 2.0010 ' \
    'group repair *3 .* 0.5010 ' 'group hold *2 .* 0.3000 ' 'group logic *3 .* 1.1000 ' \
    'group physical *2 ' '^FIGURE total_mw 10.0070$' '^FIGURE instances 17$' \
    '^FIGURE flop_unit u_window *2 *2.0020 ' '^FIGURE flop_total_mw 2.6030$'; do
    expect_pass "$row" "row: $row"
done

# The netlist adds the flop whose D comes from a mux2 fed by its own Q
run_groups "$table" --netlist "$netlist"
expect_pass 'group flop_enable *2 .* 1.4020 ' "the mux2 with feedback makes an enable flop"
expect_pass '^FIGURE flops_enable_by_mux2 1 ' "one flop found by its mux2"

# Missing column
cut -f1,2,3,4,6 "$table" > "$work/no_leakage.tsv"
run_groups "$work/no_leakage.tsv"
expect_fail 'no_leakage.tsv:1: no column leakage_w' "a missing column is refused"

# Power that is not a number
sed 's/^\(hold7\t[^\t]*\t\)0.0001/\1O.0001/' "$table" > "$work/letter.tsv"
run_groups "$work/letter.tsv"
expect_fail 'letter.tsv:12: cannot parse' "a line with a letter for a number is refused"

# Line with a field missing
sed '5s/\t[^\t]*$//' "$table" > "$work/short.tsv"
run_groups "$work/short.tsv"
expect_fail 'short.tsv:5: cannot parse' "a short line is refused"

# Total that is not the sum of its parts
sed 's/^\(_1234_\t.*\t\)0.0007$/\10.0070/' "$table" > "$work/total.tsv"
run_groups "$work/total.tsv"
expect_fail 'total.tsv:14: total of _1234_ is not the sum' "a wrong total is refused"

# Missing table and netlist
run_groups "$work/no_such_table.tsv"
expect_fail 'No such file' "a missing table is refused"
run_groups "$table" --netlist "$work/no_such_netlist.v"
expect_fail 'No such file' "a missing netlist is refused"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

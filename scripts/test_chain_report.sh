#!/bin/sh
# The chain report of a patched netlist on a small case: spare flops added to
# a chain are counted, and a cut chain, a chain that forks or a base flop
# that is gone fails.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scripts/chain_report
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

report() {
    netlist=$1
    base=${2:-$cases/base.json}
    status=0
    rm -f "$work/chains.json"
    python3 scripts/chain_report.py "$netlist" --base "$base" -o "$work/chains.json" > "$work/out.txt" 2>&1 || status=$?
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

# Spare flops through a multiplexer and straight behind it
report "$cases/case.v"
expect 0 '^PASS  chains traced: 8 chains, 11 flops, 2 more than the base report$' "the case passes"
expect 0 '^chain 0: 4 flops, 2 in the base report, 2 added (spare_g000_flop_0, spare_g001_flop_0), 1 without a scan input$' \
    "chain 0 takes both spare flops"
if [ "$status" -eq 0 ] && python3 -c '
import json, sys
chains = {entry["index"]: entry for entry in json.load(open(sys.argv[1]))["chains"]}
sys.exit(0 if chains[0]["length"] == 4 and chains[0]["flops"][2] == "spare_g001_flop_0" and chains[7]["clock"] == "axi_clk" else 1)
' "$work/chains.json"; then
    echo "PASS: the report lists chain 0 in order"
    passed=$((passed + 1))
else
    echo "FAIL: the report lists chain 0 in order"
    failed=$((failed + 1))
fi

# The follower no longer takes the spare flop before it
sed 's/\.D(eco_first)/.D(din)/' "$cases/case.v" > "$work/cut.v"
report "$work/cut.v"
expect 1 '^FAIL  chain 0: 0 scan inputs hang on spare_g000_flop_0 after 2 flops$' "a cut chain fails"

# Two flops behind the same spare flop
sed 's/^endmodule$/  sg13g2_dfrbp_1 u_copy (.CLK(clk), .D(eco_first), .RESET_B(rst_n), .Q(dout));\nendmodule/' \
    "$cases/case.v" > "$work/fork.v"
report "$work/fork.v"
expect 1 '^FAIL  chain 0: 2 scan inputs hang on spare_g000_flop_0 after 2 flops$' "a chain that forks fails"

# A base flop that the netlist does not have
sed 's/"f0", "f8"/"f0", "f9", "f8"/' "$cases/base.json" > "$work/base.json"
report "$cases/case.v" "$work/base.json"
expect 1 '^FAIL  chain 0: f9 of the base chain missing or out of order$' "a base flop that is gone fails"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

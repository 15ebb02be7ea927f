#!/bin/sh
# The reset spread check must reject a netlist whose register file tears a
# cut write, a netlist without reset trees and a missing netlist.
set -eu

if [ $# -lt 1 ]; then
    echo "usage: RESET_SPREAD_MAKE='make ...' $0 NETLIST.v [WORK]" >&2
    exit 2
fi
netlist=$(realpath "$1")
work=$(realpath -m "${2:-$(mktemp -d)}")
cd "$(dirname "$0")/.."
spread_make=${RESET_SPREAD_MAKE:-make --no-print-directory}
rm -rf "$work"
mkdir -p "$work"

# Netlist copies
#
# In the first, bit 0 of every configuration register loads through an AND
# with the bridge's synchronized reset, so a configuration write that the core
# completes while that reset is asserted clears bit 0 of the registers it
# loads. The second ties every reset pin high.
python3 - "$netlist" "$work" <<'EOF'
import re
import sys

netlist, work = sys.argv[1:]
text = open(netlist).read()
header = re.search(r"\bmodule\s+sitges_trp\b[^;]*;", text)
if header is None:
    sys.exit(f"no module sitges_trp in {netlist}")

root = re.search(r"\\u_axi_reset\.stages\[1\]\S*\s*\((.*?)\);", text, re.S)
output = root and re.search(r"\.Q\(\s*(.*?)\s*\)", root.group(1))
if output is None:
    sys.exit("no output of the bridge's reset synchronizer")

count = 0
added = []


def tear(match):
    global count
    body, changed = re.subn(r"\.D\(\s*([^()]*?)\s*\)", lambda pin: f".D(reset_test_torn_{count})", match.group(2), count=1)
    if not changed:
        return match.group(0)
    data = re.search(r"\.D\(\s*([^()]*?)\s*\)", match.group(2)).group(1)
    added.append(f"  wire reset_test_torn_{count};\n"
                 f"  sg13g2_and2_1 reset_test_tear_{count} (.X(reset_test_torn_{count}), .A({data} ), .B({output.group(1)} ));\n")
    count += 1
    return match.group(1) + body + ");"


torn = re.sub(r"(\\u_regs\.cfg_\w+\[0\]\S*\s*\()(.*?)\);", tear, text, flags=re.S)
if count == 0:
    sys.exit("no bit 0 of a configuration register found")
torn = torn[:header.end()] + "\n" + "".join(added) + torn[header.end():]
open(f"{work}/torn.v", "w").write(torn)

untied, pins = re.subn(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", text)
open(f"{work}/untied.v", "w").write(untied)
print(f"torn.v: bit 0 of {count} configuration registers through the bridge's reset; untied.v: {pins} reset pins tied high")
EOF

expect_failure() {
    name=$1
    pattern=$2
    status=0
    $spread_make reset-spread RESET_SPREAD_NETLIST="$work/$name.v" RESET_SPREAD_OUT="$work/$name" \
        RESET_SPREAD_TRIALS_AXI=100 RESET_SPREAD_TRIALS_CORE=10 > "$work/$name.log" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
        tail -20 "$work/$name.log"
        echo "FAIL: the check passed $name.v"
        exit 1
    fi
    if ! grep -Eq "$pattern" "$work/$name.log"; then
        tail -20 "$work/$name.log"
        echo "FAIL: the check did not report '$pattern' on $name.v"
        exit 1
    fi
    grep -Em 1 "$pattern" "$work/$name.log" | cut -c 1-240
}

expect_failure torn '^VIOLATION axi_rst_n .* bits 00000001 (differ from the write|changed)$'
expect_failure untied '^ERROR no flop with an asynchronous reset from'
expect_failure missing 'missing\.v'
echo "PASS: the reset spread check rejects a torn write, a netlist without reset trees and a missing netlist"

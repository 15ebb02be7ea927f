#!/bin/sh
# The scan shift simulation must reject a cut chain and a macro enabled in shift.
set -eu

if [ $# -lt 2 ]; then
    echo "usage: $0 STITCHED.v scan_chains.json [WORK]" >&2
    exit 2
fi
netlist=$1
chains=$2
here=$(dirname "$0")

work=${3:-$(mktemp -d)}
mkdir -p "$work"

# Netlist copies
#
# The first cuts chain 3 in its middle by tying one SCD pin low. The second
# ties the calendar's port A memory enable high.
python3 - "$netlist" "$chains" "$work" <<'EOF'
import json
import re
import sys

netlist, chains, work = sys.argv[1:]
text = open(netlist).read()
chain = next(entry for entry in json.load(open(chains))["chains"] if entry["index"] == 3)
victim = chain["flops"][chain["length"] // 2].replace("\\", "")


def rewire(instance, pin, value):
    start = re.search(r"\s\\?" + re.escape(instance) + r"\s+\(", text)
    if start is None:
        sys.exit(f"no instance {instance} in {netlist}")
    end = text.index(";", start.end())
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({value})", text[start.end():end], count=1)
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    return text[:start.end()] + body + text[end:]


open(f"{work}/cut_chain.v", "w").write(rewire(victim, "SCD", "1'b0"))
open(f"{work}/enabled_macro.v", "w").write(rewire("u_calendar.u_ram.u_macro", "A_MEN", "1'b1"))
print(f"cut chain 3 at {victim}")
EOF

expect_failure() {
    name=$1
    pattern=$2
    status=0
    python3 "$here/scan_shift_sim.py" "$work/$name.v" "$chains" --work "$work/$name" > "$work/$name.log" 2>&1 || status=$?
    if [ "$status" -ne 1 ]; then
        cat "$work/$name.log"
        echo "FAIL: the simulation ended with $status on $name.v, not 1"
        exit 1
    fi
    if ! grep -q "$pattern" "$work/$name.log"; then
        cat "$work/$name.log"
        echo "FAIL: the simulation did not report '$pattern' on $name.v"
        exit 1
    fi
    grep '^FAIL' "$work/$name.log"
}

expect_failure cut_chain '^FAIL  chain 3 shifts through'
expect_failure enabled_macro '^FAIL  memory enables low while shifting'
echo "PASS: the scan shift simulation rejects a cut chain and an enabled macro"

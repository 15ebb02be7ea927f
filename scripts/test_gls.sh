#!/usr/bin/env bash
# Gate-level comparison on the slow SDF as written, with one clock gate and one SRAM made too slow, and on a wrong chain length
set -uo pipefail

netlist=$(realpath "${1:-build/layout/final/sitges_trp.v}")
chains=$(realpath "${2:-build/layout/reports/ihp-sg13g2/sitges_trp/base/scan_chains.json}")
sdf_dir=$(realpath "${3:-build/gls/sdf}")
work=$(realpath -m "${4:-build/gls/test}")
cd "$(dirname "$0")/.."

# Slowed instances and their extra delay in ns
gate=${GLS_BAD_GATE:-u_fit.u_gate.u_cell}
sram=${GLS_BAD_SRAM:-u_upper_table.u_ram_lo.u_macro}
extra=${GLS_BAD_DELAY:-1.5}
: "${GLS_SIMULATE:?GLS_SIMULATE names the simulation command of the make include}"

passed=0
failed=0
result() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS: $2"
    else
        failed=$((failed + 1))
        echo "FAIL: $2"
    fi
}

# Copy of func_slow.sdf with every path of one instance longer by $extra
slowed_copy() {
    local instance=$1 pins=$2 folder=$3
    mkdir -p "$folder"
    python3 - "$sdf_dir/func_slow.sdf" "$folder/func_slow.sdf" "$instance" "$pins" "$extra" <<'EOF'
import re, sys
source, target, instance, pins, extra = sys.argv[1:]
escaped = re.sub(r"([.\[\]$])", r"\\\1", instance)
inside = False
changed = 0
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            inside = stripped == f"(INSTANCE {escaped})"
        elif inside and re.match(rf"\(IOPATH ({pins}) ", stripped):
            line = re.sub(r"\((-?[\d.]+)::(-?[\d.]+)\)",
                          lambda m: f"({float(m.group(1)) + float(extra):.4f}::{float(m.group(2)) + float(extra):.4f})",
                          line)
            changed += 1
        out.write(line)
print(f"{changed} paths of {instance} longer by {extra} ns")
sys.exit(0 if changed else 1)
EOF
}

compare() {
    local folder=$1 log=$2
    python3 scripts/gls_compare.py --simulate "$GLS_SIMULATE" --netlist "$netlist" --chains "$chains" \
        --sdf-dir "$folder" --work "$folder/runs" --cases workload --corners slow > "$log" 2>&1
}

rm -rf "$work"
mkdir -p "$work/good"
test -f "$sdf_dir/func_slow.sdf" || { echo "FAIL: $sdf_dir/func_slow.sdf is missing"; echo "0 passed, 1 failed"; exit 1; }

# The SDF as written passes
ln -s "$sdf_dir/func_slow.sdf" "$work/good/func_slow.sdf"
compare "$work/good" "$work/good.log"
result $? "workload at the slow corner passes on the SDF as written"
grep -E '^(PASS|FAIL)' "$work/good.log" | sed 's/^/    /'

# A slow clock gate and a slow SRAM each fail on their timing checks
for kind in gate sram; do
    if [ "$kind" = gate ]; then
        instance=$gate pins="CLK GCLK"
    else
        instance=$sram pins="[AB]_CLK [AB]_DOUT\\[\\d+\\]"
    fi
    if ! slowed_copy "$instance" "$pins" "$work/$kind" > "$work/$kind.edit" 2>&1; then
        result 1 "$kind: no path of $instance in the SDF"
        continue
    fi
    sed 's/^/    /' "$work/$kind.edit"
    status=0
    compare "$work/$kind" "$work/$kind.log" || status=$?
    grep -E '^(PASS|FAIL)' "$work/$kind.log" | sed 's/^/    /' | cut -c1-400
    if [ "$status" -ne 0 ] && grep -q '^FAIL  workload slow' "$work/$kind.log" \
        && grep '^FAIL  workload slow' "$work/$kind.log" | grep -Eq ' (setup|hold|recovery|removal|width) at '; then
        result 0 "$kind: the runner fails on violated timing checks"
    else
        result 1 "$kind: the runner did not fail on its timing checks (status $status)"
    fi
done

# A chain report one flop off fails the shift check
mkdir -p "$work/chains"
ln -s "$sdf_dir/scan_shift_slow.sdf" "$work/chains/scan_shift_slow.sdf"
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
next(entry for entry in report["chains"] if entry["index"] == 0)["length"] += 1
json.dump(report, open(sys.argv[2], "w"))
' "$chains" "$work/chains/scan_chains.json"
status=0
python3 scripts/gls_compare.py --simulate "$GLS_SIMULATE" --netlist "$netlist" --chains "$work/chains/scan_chains.json" \
    --sdf-dir "$work/chains" --work "$work/chains/runs" --cases scan --corners slow > "$work/chains.log" 2>&1 || status=$?
grep -E '^FAIL' "$work/chains.log" | sed 's/^/    /' | cut -c1-300
if [ "$status" -ne 0 ] && grep -q '^FAIL  scan zero-delay ([0-9.]* s): chain 0 ' "$work/chains.log"; then
    result 0 "chains: the shift check fails on a chain one flop longer than the netlist's"
else
    result 1 "chains: the shift check did not fail (status $status)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Gate-level comparison on the derated slow SDF, with one clock gate and one SRAM made too slow, a wider hold limit, a shorter period, and a wrong chain length
set -uo pipefail

netlist=$(realpath "${1:-build/layout/final/sitges_trp.v}")
chains=$(realpath "${2:-build/layout/reports/ihp-sg13g2/sitges_trp/base/scan_chains.json}")
sdf_dir=$(realpath "${3:-build/gls/sdf}")
work=$(realpath -m "${4:-build/gls/test}")
workload=$(realpath "${GLS_WORKLOAD:-tests/cases/workload}")
cd "$(dirname "$0")/.."

# Slowed instances and their extra delay in ns
gate=${GLS_BAD_GATE:-u_fit.u_gate.u_cell}
sram=${GLS_BAD_SRAM:-u_upper_table.u_ram_lo.u_macro}
extra=${GLS_BAD_DELAY:-1.5}

# Hold limit increase and setup uncertainty in ns, each far over the slack
hold_margin=${GLS_BAD_HOLD_MARGIN:-0.3}
setup_uncertainty=${GLS_BAD_SETUP_UNCERTAINTY:-2.0}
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

# Copy of func_slow_ocv.sdf with every path of one instance longer by $extra
slowed_copy() {
    local instance=$1 pins=$2 folder=$3
    mkdir -p "$folder"
    ln -s "$sdf_dir/func_slow.timing" "$folder/func_slow.timing"
    python3 - "$sdf_dir/func_slow_ocv.sdf" "$folder/func_slow_ocv.sdf" "$instance" "$pins" "$extra" <<'EOF'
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
    local folder=$1 log=$2 case=${3:-workload} corner=${4:-slow_ocv}
    python3 scripts/gls_compare.py --simulate "$GLS_SIMULATE" --netlist "$netlist" --chains "$chains" \
        --sdf-dir "$folder" --work "$folder/runs" --workload "$workload" --cases "$case" --corners "$corner" > "$log" 2>&1
}

# Fails on a comparison that passed, or whose timed run failed for none of the given reasons
failed_on() {
    local status=$1 log=$2 view=$3 reasons=$4
    [ "$status" -ne 0 ] && grep "^FAIL  $view " "$log" | grep -Eq "$reasons"
}

rm -rf "$work"
mkdir -p "$work/good"
for file in func_slow.sdf func_slow_ocv.sdf func_slow.timing func_fast.sdf func_fast.timing scan_shift_slow.sdf \
    scan_shift_slow.timing; do
    test -f "$sdf_dir/$file" || { echo "FAIL: $sdf_dir/$file is missing"; echo "0 passed, 1 failed"; exit 1; }
done

# The derated SDF passes
ln -s "$sdf_dir/func_slow_ocv.sdf" "$sdf_dir/func_slow.timing" "$work/good/"
compare "$work/good" "$work/good.log"
result $? "workload on the derated slow SDF passes"
grep -E '^(PASS|FAIL)' "$work/good.log" | sed 's/^/    /'

# A slow clock gate and a slow SRAM each fail on their timing checks or on
# their traces. An SRAM read that ends after the hold window of the capturing
# edge violates no check: the flop takes the previous output, X before the
# first read, and only the traces show it.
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
    if failed_on "$status" "$work/$kind.log" "workload slow_ocv" " (setup|hold|recovery|removal|width) at "; then
        result 0 "$kind: the runner fails on violated timing checks"
    elif failed_on "$status" "$work/$kind.log" "workload slow_ocv" ": traces differ at "; then
        result 0 "$kind: the runner fails on traces that differ, with no timing check violated"
    else
        result 1 "$kind: the runner did not fail on its timing checks or traces (status $status)"
    fi
done

# Hold limits far wider than the uncertainty fail the reset case at the fast corner
mkdir -p "$work/hold"
ln -s "$sdf_dir/func_fast.timing" "$work/hold/"
status=0
python3 scripts/sdf_derate.py "$sdf_dir/func_fast.sdf" "$work/hold/func_fast_ocv.sdf" --timing "$sdf_dir/func_fast.timing" \
    --hold-margin "$hold_margin" > "$work/hold.edit" 2>&1 || status=$?
sed 's/^/    /' "$work/hold.edit"
if [ "$status" -eq 0 ]; then
    compare "$work/hold" "$work/hold.log" reset fast_ocv || status=$?
    grep -E '^(PASS|FAIL)' "$work/hold.log" | sed 's/^/    /' | cut -c1-300
    failed_on "$status" "$work/hold.log" "reset fast_ocv" " (hold|removal) at "
    result $? "hold: limits $hold_margin ns wider fail on hold checks"
else
    result 1 "hold: the derated copy could not be written"
fi

# A setup uncertainty far over the slack shortens the period and fails the
# functional case, whose paths come within a few tenths of a nanosecond of
# the period; the reset case's paths can keep more than this margin
mkdir -p "$work/setup"
ln -s "$sdf_dir/func_slow_ocv.sdf" "$work/setup/"
sed "s/^setup_uncertainty .*/setup_uncertainty $setup_uncertainty/" "$sdf_dir/func_slow.timing" > "$work/setup/func_slow.timing"
status=0
compare "$work/setup" "$work/setup.log" workload slow_ocv || status=$?
grep -E '^(PASS|FAIL)' "$work/setup.log" | sed 's/^/    /' | cut -c1-300
grep -q "^setup_uncertainty $setup_uncertainty\$" "$work/setup/func_slow.timing" \
    && failed_on "$status" "$work/setup.log" "workload slow_ocv" " (setup|recovery) at "
result $? "setup: a period shorter by $setup_uncertainty ns fails on setup checks"

# A cell path with a single delay value, which the derating cannot split, stops it
mkdir -p "$work/unread"
row=$(grep -n -m1 '(IOPATH ' "$sdf_dir/func_slow.sdf" | cut -d: -f1)
sed "${row}s/(\([-0-9.]*\)::[-0-9.]*)/(\1)/" "$sdf_dir/func_slow.sdf" > "$work/unread/func_slow.sdf"
status=0
python3 scripts/sdf_derate.py "$work/unread/func_slow.sdf" "$work/unread/func_slow_ocv.sdf" \
    --timing "$sdf_dir/func_slow.timing" > "$work/unread.log" 2>&1 || status=$?
sed 's/^/    /' "$work/unread.log"
! cmp -s "$sdf_dir/func_slow.sdf" "$work/unread/func_slow.sdf" && [ "$status" -ne 0 ] \
    && grep -q ":$row: " "$work/unread.log"
result $? "derating: a single delay value at line $row stops it"

# A chain report one flop off fails the shift check
mkdir -p "$work/chains"
ln -s "$sdf_dir/scan_shift_slow.sdf" "$sdf_dir/scan_shift_slow.timing" "$work/chains/"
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

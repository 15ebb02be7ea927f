#!/usr/bin/env bash
# Runs the burst case and the sustained rate at WINDOW_DEPTH 6, 8 and 10 from modified copies of the RTL.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
jobs=${JOBS:-3}
period_ns=${PERIOD_NS:-7.0}

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
for file in "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$cells"; do
    [[ -f $file ]] || { echo "missing $file"; exit 1; }
done
command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }

# RTL files in the order of design.json, and the top that holds the parameter
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
[[ ${#rtl[@]} -gt 0 ]] || { echo "design.json lists no RTL"; exit 1; }
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[[ ${#bench[@]} -gt 0 ]] || { echo "design.json lists no bench files"; exit 1; }

work=$(mktemp -d "${TMPDIR:-/tmp}/run_depths.XXXXXX")
trap 'rm -rf "$work"' EXIT

failed=0
for depth in 6 8 10; do
    copy=$work/d$depth
    mkdir -p "$copy/rtl"
    files=()
    for file in "${rtl[@]}"; do
        cp "$file" "$copy/rtl/"
        files+=("$copy/rtl/$(basename "$file")")
    done

    # Only the default of the top's WINDOW_DEPTH changes, and exactly once.
    top_file=$copy/rtl/$top.sv
    sed -E -i "s/(parameter[[:space:]]+(int[[:space:]]+)?WINDOW_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" "$top_file"
    if [[ $(grep -cE "WINDOW_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$top_file") -ne 1 ]]; then
        echo "depth $depth: could not set WINDOW_DEPTH in $top.sv"
        failed=1
        continue
    fi

    # Sustained rate in the second bench, which checks the depth it runs at
    log=$work/build_rate_d$depth.log
    if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j "$jobs" \
            --top-module sitges_trp_extra_tb --Mdir "$copy/obj_extra" -o sim \
            "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$cells" "${files[@]}" tests/sitges_trp_extra_tb.sv >"$log" 2>&1; then
        log=$work/rate_d$depth.log
        "$copy/obj_extra/sim" +test=rate +depth=$depth +period_ns=$period_ns >"$log" 2>&1 || true
        grep '^NOTE rate\|^CHECK\|^ERROR' "$log" | sed "s/^/depth $depth: /"
        last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
        if [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
            echo "depth $depth: rate PASS"
        else
            echo "depth $depth: rate FAIL ($last)"
            failed=1
        fi
    else
        grep -A4 '%Error' "$log" | head -40
        echo "depth $depth: rate build FAIL"
        failed=1
    fi

    log=$work/build_d$depth.log
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j "$jobs" \
            --top-module sitges_trp_tb --Mdir "$copy/obj" -o sim \
            "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$cells" "${files[@]}" "${bench[@]}" >"$log" 2>&1; then
        grep -A4 '%Error' "$log" | head -40
        echo "depth $depth: build FAIL"
        failed=1
        continue
    fi

    # The bench reads its case files relative to the project root.
    log=$work/run_d$depth.log
    "$copy/obj/sim" +test=burst +case=burst_d$depth +period_ns=$period_ns >"$log" 2>&1 || true
    grep '^CHECK\|^ERROR' "$log" | sed "s/^/depth $depth: /"
    last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        echo "depth $depth: PASS"
    else
        echo "depth $depth: FAIL ($last)"
        failed=1
    fi
done

if [[ $failed -ne 0 ]]; then
    echo "run_depths: FAIL"
    exit 1
fi
echo "run_depths: PASS"

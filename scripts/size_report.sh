#!/usr/bin/env bash
# Block size figures of the final layout: added cells by kind, the hold cells
# that could go, and the spare cells. Run after make signoff (reads its
# extraction).
#
# The released layout is the default. A metal fix is measured with its own
# DEF, extraction and used-spare list, for example
#   SIZE_DEF=build/metal_fix/final/sitges_trp.def SIZE_SPARES=eco/rev1/spares.csv \
#   SIZE_SPEF_DIR=build/signoff/sitges_trp_metal_fix/parasitics SIZE_OUT=build/size_metal_fix scripts/size_report.sh
# The netlist stays the released synthesis, since a metal fix adds no cell
# that the spares did not already place.
set -euo pipefail
cd "$(dirname "$0")/.."

def=${SIZE_DEF:-build/layout/final/sitges_trp.def}
netlist=${SIZE_NETLIST:-build/synth/sitges_trp.v}
spef_dir=${SIZE_SPEF_DIR:-build/signoff/sitges_trp/parasitics}
out=${SIZE_OUT:-build/size}
spares=()
if [ -n "${SIZE_SPARES:-}" ]; then
    spares=(--used-spares "$SIZE_SPARES")
fi
mkdir -p "$out"

python3 scripts/flow_cells.py --def "$def" --netlist "$netlist" "${spares[@]}" | tee "$out/flow_cells.txt"

# Hold cells, one session for each corner and mode; the last merges the others
spef_of() {
    case $1 in
        fast) echo "$spef_dir/fast_1p32V_m40C.spef" ;;
        slow) echo "$spef_dir/slow_1p08V_125C.spef" ;;
    esac
}
tables=()
for session in "fast scan_shift" "slow func" "slow scan_shift"; do
    set -- $session
    HOLD_CORNER=$1 HOLD_MODE=$2 HOLD_TABLE="$out/hold_$1_$2.tsv" HOLD_DEF="$def" HOLD_SPEF="$(spef_of "$1")" \
        openroad -no_init -exit -threads 2 scripts/hold_cells.tcl > "$out/hold_$1_$2.log"
    tables+=("$out/hold_$1_$2.tsv")
done
HOLD_CORNER=fast HOLD_MODE=func HOLD_TABLE="$out/hold_fast_func.tsv" HOLD_MERGE="${tables[*]}" \
    HOLD_DEF="$def" HOLD_SPEF="$(spef_of fast)" \
    openroad -no_init -exit -threads 2 scripts/hold_cells.tcl | tee "$out/hold_cells.txt"

# Spare cells by kind, free and used, and the reach of the free ones over the logic
python3 scripts/spare_reach.py "$def" --limit 150 "${spares[@]}" --beyond "$out/spare_beyond.csv" \
    | tee "$out/spare_reach.txt"

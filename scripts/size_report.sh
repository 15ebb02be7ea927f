#!/usr/bin/env bash
# Block size figures of the final layout: added cells by kind, the hold cells
# that could go, and the spare cells. Run after make signoff (reads its
# extraction).
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/size
mkdir -p "$out"

python3 scripts/flow_cells.py --def build/layout/final/sitges_trp.def --netlist build/synth/sitges_trp.v \
    | tee "$out/flow_cells.txt"

# Hold cells, one session for each corner and mode; the last merges the others
tables=()
for session in "fast scan_shift" "slow func" "slow scan_shift"; do
    set -- $session
    HOLD_CORNER=$1 HOLD_MODE=$2 HOLD_TABLE="$out/hold_$1_$2.tsv" \
        openroad -no_init -exit -threads 2 scripts/hold_cells.tcl > "$out/hold_$1_$2.log"
    tables+=("$out/hold_$1_$2.tsv")
done
HOLD_CORNER=fast HOLD_MODE=func HOLD_TABLE="$out/hold_fast_func.tsv" HOLD_MERGE="${tables[*]}" \
    openroad -no_init -exit -threads 2 scripts/hold_cells.tcl | tee "$out/hold_cells.txt"

# Spare cells by kind and their reach over the logic
python3 scripts/spare_reach.py build/layout/final/sitges_trp.def --limit 150 | tee "$out/spare_reach.txt"

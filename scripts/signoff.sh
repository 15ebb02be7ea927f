#!/usr/bin/env bash
# Sign-off of the final layout: the sign-off command, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

final=build/layout/final
reports=build/layout/reports/ihp-sg13g2/sitges_trp/base
failed=0

signoff run signoff/sitges_trp.toml --out build/signoff/sitges_trp -j "${CORES:-8}" || failed=1

python3 scripts/scan_shift_sim.py "$final/sitges_trp.v" "$reports/scan_chains.json" --work build/scan || failed=1
make --no-print-directory sim-xprop XPROP_NETLIST="$final/sitges_trp.v" || failed=1
MEASURE_DEF="$final/sitges_trp.def" MEASURE_SYNTH=build/synth/sitges_trp.v \
    openroad -no_init -exit scripts/measure_layout.tcl | tee build/layout/final/measure.log || failed=1

if [ "$failed" -ne 0 ]; then
    echo "sign-off: a check failed or could not run"
fi
exit "$failed"

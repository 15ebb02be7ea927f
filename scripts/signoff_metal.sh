#!/usr/bin/env bash
# Revision 1, the metal-only fix of the released layout, and its sign-off at both grades
set -uo pipefail
cd "$(dirname "$0")/.."

failed=0

# A miss that signoff/pending lists is printed and kept, not passed
listed_miss() {
    if grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null; then
        echo "sign-off: $1 fails and is listed in signoff/pending"
    else
        failed=1
    fi
}

# The fix starts only from views equal to release 1.3's
make --no-print-directory release-views-check || { echo "metal fix: the views are not release 1.3's"; exit 1; }

# Patched sources, synthesis, the patch on spares, its proof and routing
make --no-print-directory metal-fix || exit 1
make --no-print-directory metal-plan-timing -o metal-plan | tee build/metal_fix/plan_timing.log || failed=1

# The sign-off command at both grades
make --no-print-directory metal-signoff CORES="${CORES:-8}" SIGNOFF_ARGS="${SIGNOFF_ARGS:-}" || failed=1

# Own checks on the fixed layout
python3 scripts/scan_shift_sim.py build/metal_fix/final/sitges_trp.v \
    build/layout/reports/ihp-sg13g2/sitges_trp/base/scan_chains.json --work build/scan_metal_fix \
    --used-spares eco/rev1/spares.csv | tee build/metal_fix/scan_shift.log || failed=1
# Layout figures of the fix with its sign-off extraction, the match loop among them
for grade in 154 143; do
    out=build/signoff/sitges_trp_metal_fix$([ "$grade" = 154 ] && echo _154)
    TRP_GRADE=$grade MEASURE_DEF=build/metal_fix/final/sitges_trp.def MEASURE_SYNTH=build/metal_fix/synth/sitges_trp.v \
        MEASURE_SPEF="$out/parasitics/slow_1p08V_125C.spef" \
        openroad -no_init -exit scripts/measure_layout.tcl | tee "build/metal_fix/measure_$grade.log" || failed=1
    grep -q '^FIGURE match_loop_slack_ns' "build/metal_fix/measure_$grade.log" || { echo "measure: no match loop figure"; failed=1; }
done

make --no-print-directory gls-metal-sdf || failed=1
make --no-print-directory gls-metal || failed=1
make --no-print-directory gls-metal-test || failed=1
make --no-print-directory metal-views || failed=1
make --no-print-directory metal-views-check || failed=1
make --no-print-directory metal-masks || failed=1
make --no-print-directory metal-ports || listed_miss metal_ports
make --no-print-directory size-metal-fix || listed_miss spare_reach_metal_fix

if [ "$failed" -ne 0 ]; then
    echo "metal fix sign-off: a check failed or could not run"
fi
exit "$failed"

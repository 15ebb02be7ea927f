#!/usr/bin/env bash
# Sign-off of the final layout: the sign-off command, then the project's own checks and the hand-off views.
set -uo pipefail
cd "$(dirname "$0")/.."

final=build/layout/final
reports=build/layout/reports/ihp-sg13g2/sitges_trp/base
out=build/signoff/sitges_trp
failed=0

# A miss that signoff/pending lists is printed and kept, not passed
listed_miss() {
    if grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null; then
        echo "sign-off: $1 fails and is listed in signoff/pending"
    else
        failed=1
    fi
}

# The feed points of the chip's TopMetal2 straps, at the stated pitch and at twice it
python3 scripts/feed_points.py "$final/sitges_trp.def" --pitch 100 --width 15 --offset VDD=25 --offset VSS=75 \
    -o signoff/feed_points_100.toml --check || failed=1
python3 scripts/feed_points.py "$final/sitges_trp.def" --pitch 200 --width 15 --offset VDD=25 --offset VSS=125 \
    -o signoff/feed_points_200.toml --check || failed=1

# Both speed grades on the one layout, one after the other.
# SIGNOFF_ARGS=--record renews their rows of runs/signoff.csv (never in CI).
signoff run signoff/sitges_trp.toml --out "$out" -j "${CORES:-8}" ${SIGNOFF_ARGS:-} || failed=1
signoff run signoff/sitges_trp_154.toml --out build/signoff/sitges_trp_154 -j "${CORES:-8}" ${SIGNOFF_ARGS:-} || failed=1

# Static drop with the chip's TopMetal2 straps at twice the stated pitch, at
# the faster grade, in the background while the own checks run
signoff run signoff/sitges_trp_154.toml -D feed_pitch=200 --only power,ir --out build/signoff/ir_pitch200 -j 2 \
    > build/signoff/ir_pitch200.log 2>&1 &
ir_pitch200=$!

# Own checks on the routed design
python3 scripts/release_floorplan.py "$final/sitges_trp.def" --reference signoff/release_1.2_floorplan.json || failed=1
python3 scripts/check_floorplan.py "$final/sitges_trp.def" flow/config.mk build/synth/sitges_trp.v | tee "$final/check_floorplan.log" || failed=1
make --no-print-directory layout-check-placed CHECK_PLACED_DEF="$final/sitges_trp.def" \
    CHECK_PLACED_LOG="$final/check_routed.log" || failed=1
python3 scripts/scan_shift_sim.py "$final/sitges_trp.v" "$reports/scan_chains.json" --work build/scan || failed=1
make --no-print-directory sim-xprop XPROP_NETLIST="$final/sitges_trp.v" || failed=1

# Asynchronous resets that reach the flops of their domain at different
# times, around the edges of an access, and the check seen to fail
make --no-print-directory reset-spread RESET_SPREAD_NETLIST="$final/sitges_trp.v" RESET_SPREAD_OUT=build/reset_spread || failed=1
make --no-print-directory reset-spread-test RESET_SPREAD_NETLIST="$final/sitges_trp.v" RESET_SPREAD_OUT=build/reset_spread || failed=1

# Gate-level cases with the sign-off extraction's delays, and their failure test
make --no-print-directory gls-sdf || failed=1
make --no-print-directory gls || failed=1
make --no-print-directory gls-test || failed=1

# Layout figures with the sign-off extraction at the slow corner, at each
# grade (the match loop's slack among them)
for grade in 154 143; do
    TRP_GRADE=$grade MEASURE_DEF="$final/sitges_trp.def" MEASURE_SYNTH=build/synth/sitges_trp.v \
        MEASURE_SPEF="$out/parasitics/slow_1p08V_125C.spef" \
        openroad -no_init -exit scripts/measure_layout.tcl | tee "$final/measure_$grade.log" || failed=1
    grep -q '^FIGURE match_loop_slack_ns' "$final/measure_$grade.log" || { echo "measure: no match loop figure"; failed=1; }
done

# Decap capacitance placed by the fill
python3 scripts/decap_capacitance.py "$final/sitges_trp.def" | tee "$final/decap.log" || failed=1

# Clock and reset trees at each corner, and the reset report's failure test
# The port registers' arrival is judged last, after every corner's report
if ! make --no-print-directory clock-report; then
    if grep -q '^port arrival: FAIL' build/clock/port_arrival.rst 2>/dev/null; then
        listed_miss port_arrival
    else
        failed=1
    fi
fi
make --no-print-directory reset-report || failed=1
make --no-print-directory reset-report-test || failed=1

# Idle power with the sign-off extraction
make --no-print-directory power-idle || failed=1

# Hand-off views from the sign-off extraction, each read back, and the
# read-back seen to fail on bad views
make --no-print-directory layout-views || failed=1
make --no-print-directory layout-views-read-test || failed=1
make --no-print-directory views-check || failed=1

wait "$ir_pitch200" || failed=1
echo "IR drop at twice the pitch:"
tail -3 build/signoff/ir_pitch200.log

if [ "$failed" -ne 0 ]; then
    echo "sign-off: a check failed or could not run"
fi
exit "$failed"

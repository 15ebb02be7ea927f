#!/usr/bin/env bash
# Derivative B: its sign-off at both grades, then the project's own checks and its hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/b
final=$work/layout/final
reports=$work/layout/reports/ihp-sg13g2/sitges_trp/base
netlist=$work/synth/sitges_trp.v
out=build/signoff/sitges_trp_b
out_154=build/signoff/sitges_trp_b_154
cores=${CORES:-8}
failed=0

# A miss that signoff/pending lists is printed and kept, not passed
listed_miss() {
    if grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null; then
        echo "derivative B: $1 fails and is listed in signoff/pending"
    else
        failed=1
    fi
}

test -s "$final/sitges_trp.def" || { echo "derivative B: no final layout in $final"; exit 1; }

# Feed points of the chip's TopMetal2 straps over B's own TopMetal1 straps
python3 scripts/feed_points.py "$final/sitges_trp.def" --pitch 100 --width 15 --offset VDD=25 --offset VSS=75 \
    -o signoff/feed_points_b_100.toml --check || failed=1
python3 scripts/feed_points.py "$final/sitges_trp.def" --pitch 200 --width 15 --offset VDD=25 --offset VSS=125 \
    -o signoff/feed_points_b_200.toml --check || failed=1

# Both grades side by side, each on half the cores; --checks-only runs the
# own checks below on the sign-off outputs already there
if [ "${1:-}" != "--checks-only" ]; then
    signoff run signoff/sitges_trp_b.toml --out "$out" -j $((cores / 2)) ${SIGNOFF_ARGS:-} > "$work/signoff_143.log" 2>&1 &
    grade_143=$!
    signoff run signoff/sitges_trp_b_154.toml --out "$out_154" -j $((cores - cores / 2)) ${SIGNOFF_ARGS:-} \
        > "$work/signoff_154.log" 2>&1 || failed=1
    wait "$grade_143" || failed=1
    cat "$work/signoff_143.log" "$work/signoff_154.log"
fi

# Own checks on the routed design
# The lane item alone failing is the listed miss; any other failure counts
if ! python3 scripts/check_floorplan.py "$final/sitges_trp.def" flow/config_b.mk "$netlist" \
    | tee "$final/check_floorplan.log"; then
    if [ "$(grep -c '^FAIL  ' "$final/check_floorplan.log")" = 1 ] \
        && grep -q '^FAIL  bus lane holds only the bus' "$final/check_floorplan.log"; then
        listed_miss lane_b
    else
        failed=1
    fi
fi
make --no-print-directory b-stage B_TARGET=layout-check-placed CHECK_PLACED_DEF="$final/sitges_trp.def" \
    CHECK_PLACED_LOG="$(pwd)/$final/check_routed.log" || failed=1
python3 scripts/scan_shift_sim.py "$final/sitges_trp.v" "$reports/scan_chains.json" --work "$work/scan" || failed=1
make --no-print-directory sim-xprop XPROP_NETLIST="$final/sitges_trp.v" SIM_OUT="$work/sim" || failed=1
make --no-print-directory reset-spread RESET_SPREAD_NETLIST="$final/sitges_trp.v" RESET_SPREAD_OUT="$work/reset_spread" || failed=1

# Gate-level cases with the 6.5 ns extraction's delays, and their failure test
gls="GLS_NETLIST=$final/sitges_trp.v GLS_PARASITICS=$out_154/parasitics GLS_CHAINS=$reports/scan_chains.json \
    GLS_WORKLOAD=tests/cases/basic GLS_OUT=$work/gls"
make --no-print-directory $gls gls-sdf || failed=1
make --no-print-directory $gls gls || failed=1
make --no-print-directory $gls gls-test || failed=1

# Layout figures with the sign-off extraction at the slow corner, the match
# loop's slack among them
for grade in 154 143; do
    spef=$out$([ "$grade" = 154 ] && echo _154)/parasitics/slow_1p08V_125C.spef
    TRP_GRADE=$grade MEASURE_DEF="$final/sitges_trp.def" MEASURE_SYNTH="$netlist" MEASURE_SPEF="$spef" \
        openroad -no_init -exit scripts/measure_layout.tcl | tee "$final/measure_$grade.log" || failed=1
    grep -q '^FIGURE match_loop_slack_ns' "$final/measure_$grade.log" || { echo "measure: no match loop figure"; failed=1; }
done

# Spares by kind and their reach, and the cells the flow added
# A reach over the limit, and nothing else, is the listed miss
mkdir -p "$work/size"
rm -f "$work/size/spare_reach.txt"
size_status=0
SIZE_DEF="$final/sitges_trp.def" SIZE_NETLIST="$netlist" SIZE_SPEF_DIR="$out/parasitics" SIZE_OUT="$work/size" \
    scripts/size_report.sh 2> "$work/size/size_report.err" || size_status=$?
cat "$work/size/size_report.err" >&2
if [ "$size_status" -ne 0 ]; then
    reach_only=0
    if [ "$(tail -n 1 "$work/size/spare_reach.txt" 2>/dev/null)" = FAIL ] \
        && grep -q '^spare_reach: ' "$work/size/size_report.err" \
        && ! grep '^spare_reach: ' "$work/size/size_report.err" | grep -qv ' um from the nearest free spare$'; then
        reach_only=1
    fi
    if [ "$reach_only" = 1 ]; then
        listed_miss spare_reach_b
    else
        failed=1
    fi
fi

# Clock trees at each corner, and the port registers' arrival, which is B's
# own and is written for its integration notes rather than held to the base's
make --no-print-directory clock-report-slow_1p08V_125C clock-report-typ_1p20V_25C clock-report-fast_1p32V_m40C \
    CLOCK_OUT="$work/clock" CLOCK_PARASITICS="$out/parasitics" LAYOUT_FINAL="$final" || failed=1
python3 scripts/clock_tree_table.py "$work"/clock/clock_tree_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.log \
    | tee "$work/clock/clock_tree.rst" || failed=1
python3 scripts/port_arrival.py "$out/report.json" --reference "$work/clock/port_arrival.json" \
    --write "derivative B" || failed=1

# Hand-off views from the 142.9 MHz extraction, each read back
make --no-print-directory b-stage B_TARGET=layout-views VIEWS_OUT="$work/views" VIEWS_PARASITICS="$out/parasitics" \
    VIEWS_READ_LAYOUT="derivative B, final layout of $final" || failed=1
make --no-print-directory b-views-check || failed=1

if [ "$failed" -ne 0 ]; then
    echo "derivative B sign-off: a check failed or could not run"
fi
exit "$failed"

#!/bin/sh
# The reset tree report must pass a placed database and fail on constraints
# without clocks, on an inverter in a release tree, on a release gate of the
# wrong polarity, on parasitics for only some corners and on a missing
# database.
set -eu

if [ $# -lt 1 ]; then
    echo "usage: OPENROAD=TOOL $0 PLACED.odb [constraints.sdc]" >&2
    exit 2
fi
placed=$(realpath "$1")
sdc=$(realpath "${2:-constraints/sitges_trp.sdc}")
cd "$(dirname "$0")/.."
: "${OPENROAD:?OPENROAD must name the timing tool}"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
export PLATFORM_DIR=$platform
export RESET_REPORT_CORNERS="slow fast"
export RESET_REPORT_LIBS_slow="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib"
export RESET_REPORT_LIBS_fast="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib"

run_report() {
    status=0
    RESET_REPORT_ODB="$1" RESET_REPORT_SDC="$2" \
        "$OPENROAD" -exit -no_init -threads 2 flow/reset_report.tcl > "$work/report.log" 2>&1 || status=$?
}

expect_failure() {
    if [ "$status" -eq 0 ] || ! grep -q "$1" "$work/report.log"; then
        tail -20 "$work/report.log"
        echo "FAIL: the report did not reject $2 (status $status)"
        exit 1
    fi
    grep -m 1 "$1" "$work/report.log"
    echo "PASS: the report rejects $2"
}

# Good input
run_report "$placed" "$sdc"
figures=$(grep -c '^FIGURE reset_' "$work/report.log" || true)
if [ "$status" -ne 0 ] || [ "$figures" -ne 22 ]; then
    tail -20 "$work/report.log"
    echo "FAIL: the report rejects the placed design, or gave $figures of 22 figures (status $status)"
    exit 1
fi
grep -E '^FIGURE reset_(core|axi)_(depth|recovery_slack_slow)' "$work/report.log"
echo "PASS: the placed design gives all 22 figures"

# Constraints without clocks leave every reset pin untimed
echo 'set_case_analysis 0 [get_ports scan_mode]' > "$work/no_clocks.sdc"
run_report "$placed" "$work/no_clocks.sdc"
expect_failure 'FLW-0068' "constraints without clocks"

# First buffer of the core tree turned into an inverter
cat > "$work/invert.tcl" <<TCL
read_db $placed
set ::reset_report_procs_only 1
source flow/reset_report.tcl
foreach iterm [[dict get [reset_tree_of u_core_reset] root] getITerms] {
  set inst [\$iterm getInst]
  if { [string match sg13g2_buf_* [[\$inst getMaster] getName]] } {
    set inverter [[ord::get_db] findMaster sg13g2_inv_4]
    set input [[\$inst findITerm A] getNet]
    set output [[\$inst findITerm X] getNet]
    foreach object [list \$inst \$input \$output] {
      \$object setDoNotTouch 0
    }
    odb::dbInst_destroy \$inst
    set inst [odb::dbInst_create [ord::get_db_block] \$inverter inverted_reset]
    [\$inst findITerm A] connect \$input
    [\$inst findITerm Y] connect \$output
    break
  }
}
write_db $work/inverted.odb
TCL
"$OPENROAD" -exit -no_init "$work/invert.tcl" > "$work/invert.log" 2>&1 || { tail -20 "$work/invert.log"; echo "FAIL: could not write the inverted copy"; exit 1; }
run_report "$work/inverted.odb" "$sdc"
expect_failure 'FLW-0065' "an inverter in the release tree"

# Release gate of the core synchronizer replaced by one of the other
# polarity (an AND2 for an OR2, a buffer for the inverter behind a NOR2)
cat > "$work/gate.tcl" <<TCL
read_db $placed
set ::reset_report_procs_only 1
source flow/reset_report.tcl
set gate [dict get [reset_tree_of u_core_reset] gate]
set inverter [string match sg13g2_inv_* [[\$gate getMaster] getName]]
set master [[ord::get_db] findMaster [expr {\$inverter ? "sg13g2_buf_1" : "sg13g2_and2_1"}]]
set pins [expr {\$inverter ? {A} : {A B}}]
set nets {}
foreach pin [concat \$pins [expr {\$inverter ? "Y" : "X"}]] {
  lappend nets [[\$gate findITerm \$pin] getNet]
}
foreach object [concat [list \$gate] \$nets] {
  \$object setDoNotTouch 0
}
odb::dbInst_destroy \$gate
set gate [odb::dbInst_create [ord::get_db_block] \$master wrong_release_gate]
foreach pin [concat \$pins X] net \$nets {
  [\$gate findITerm \$pin] connect \$net
}
write_db $work/wrong_gate.odb
TCL
"$OPENROAD" -exit -no_init "$work/gate.tcl" > "$work/gate.log" 2>&1 || { tail -20 "$work/gate.log"; echo "FAIL: could not write the copy with the wrong gate"; exit 1; }
run_report "$work/wrong_gate.odb" "$sdc"
expect_failure 'FLW-0061' "a release gate of the wrong polarity"

# Parasitics for one corner of two
RESET_REPORT_SPEF_slow="$work/none.spef"
echo '*SPEF "IEEE 1481-1998"' > "$RESET_REPORT_SPEF_slow"
export RESET_REPORT_SPEF_slow
run_report "$placed" "$sdc"
unset RESET_REPORT_SPEF_slow
expect_failure 'FLW-0066' "parasitics for one corner of two"

# Missing database
run_report "$work/missing.odb" "$sdc"
if [ "$status" -eq 0 ]; then
    echo "FAIL: the report passed without a database"
    exit 1
fi
echo "PASS: the report rejects a missing database (status $status)"

#!/usr/bin/env bash
# Layout stages redone by the content of their inputs, on a scratch copy of
# the layout rules, config and hooks with a stand-in for the flow.
# With --break=content the stamps leave out the files' content, and with
# --break=sources what the hooks source. The test must fail on both.
set -u
cd "$(dirname "$0")/.."
project=$PWD
unset MAKEFLAGS MFLAGS MAKELEVEL

break_rule=""
case "${1:-}" in
    "") ;;
    --break=content | --break=sources) break_rule=${1#--break=} ;;
    *) echo "usage: $0 [--break=content|--break=sources]"; exit 2 ;;
esac

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# Scratch project
mkdir -p "$scratch/tools" "$scratch/scripts" "$scratch/flow" "$scratch/constraints" "$scratch/synth" \
    "$scratch/orfs/platforms/ihp-sg13g2"
cp tools/layout.mk tools/eco.mk "$scratch/tools/"
cp scripts/stage_inputs.py "$scratch/scripts/"
cp flow/config.mk flow/*.tcl "$scratch/flow/"
printf 'include tools/layout.mk\ninclude tools/eco.mk\n' > "$scratch/Makefile"
printf 'create_clock -name clk -period 7.0 [get_ports clk]\n' > "$scratch/constraints/sitges_trp.sdc"
printf 'set_wire_rc -signal -layer Metal3\n' > "$scratch/orfs/platforms/ihp-sg13g2/setRC.tcl"
printf 'module sitges_trp (input clk);\nendmodule\n' > "$scratch/synth/sitges_trp.v"
printf '# no edits\n' > "$scratch/eco_edits.txt"

# Broken stamp rules, for the test's own failure
break_stamps() {
    grep -qF "$1" "$scratch/scripts/stage_inputs.py" || { echo "FAIL: no rule '$1' to break"; exit 1; }
    sed -i "s|$1|$2|" "$scratch/scripts/stage_inputs.py"
}
case "$break_rule" in
    content) break_stamps 'f"file {path} {file_digest(path)}"' 'f"file {path}"' ;;
    sources) break_stamps '        scan_script(target, values, seen)' '        pass' ;;
esac

results="$scratch/build/layout/results/ihp-sg13g2/sitges_trp/base"
calls="$scratch/build/layout/stand_in_calls.txt"
cts_hook=$(sed -n 's|^export PRE_CTS_TCL = $(FLOW_DIR)/||p' "$scratch/flow/config.mk")
[ -n "$cts_hook" ] || { echo "FAIL: flow/config.mk names no PRE_CTS_TCL"; exit 1; }

# The stage targets, every one unless named, and the stages that the flow
# was called for
all_stages="layout-netlist layout-floorplan layout-place layout-cts layout-route layout-eco layout-final"
build() {
    mkdir -p "$(dirname "$calls")"
    : > "$calls"
    status=0
    (cd "$scratch" && LAYOUT_STAND_IN="python3 $project/tests/cases/rebuild/stand_in_flow.py" \
        make --no-print-directory FLOW_HOME="$scratch/orfs" PDK_ROOT="$scratch/pdk" \
        SYNTH_NETLIST=synth/sitges_trp.v ECO_EDITS=eco_edits.txt ${*:-$all_stages}) \
        > "$scratch/make.log" 2>&1 || status=$?
    ran=$(awk '
        /^do-1_synth$/ { stage = "netlist" }
        /^do-floorplan$|^2_/ { stage = "floorplan" }
        /^do-3_[123]_|^3_3_/ { stage = "gp" }
        /^do-3_[45]_|^do-3_place|^3_place/ { stage = "place" }
        /^do-cts$|^4_/ { stage = "cts" }
        /^do-5_|^5_/ { stage = "route" }
        /^run$/ { stage = "eco" }
        /^do-finish$|^do-gds$/ { stage = "final" }
        stage != last { printf "%s%s", (out++ ? " " : ""), stage; last = stage }
    ' "$calls")
}

report() {
    if [ "$1" = ok ]; then
        echo "PASS: $2"
        passed=$((passed + 1))
    else
        tail -15 "$scratch/make.log"
        echo "FAIL: $2"
        failed=$((failed + 1))
    fi
}

expect() {
    if [ "$status" -eq 0 ] && [ "$ran" = "$1" ]; then
        report ok "$2: ran '${ran:-nothing}'"
    else
        report bad "$2: ran '${ran:-nothing}' with status $status, expected '${1:-nothing}'"
    fi
}

expect_refusal() {
    if [ "$status" -ne 0 ] && [ -z "$ran" ] && grep -q "$1" "$scratch/make.log"; then
        report ok "$2: refused with '$1'"
    else
        report bad "$2: status $status, ran '${ran:-nothing}', expected a refusal with '$1'"
    fi
}

build
expect "netlist floorplan gp place cts route eco final" "first build"

build
expect "" "second build"

# Touched but unchanged inputs
copy_date=$(stat -c %y "$results/1_2_yosys.v")
sleep 1
touch "$scratch/synth/sitges_trp.v" "$scratch/flow/scan_stitch.tcl" "$scratch/flow/tie_share.tcl" \
    "$scratch/flow/$cts_hook" "$scratch/flow/config.mk" "$scratch/eco_edits.txt" \
    "$scratch/constraints/sitges_trp.sdc"
build
expect "" "netlist, hooks, config, SDC and edits touched"
if [ "$(stat -c %y "$results/1_2_yosys.v")" = "$copy_date" ]; then
    report ok "equal netlist not copied again"
else
    report bad "equal netlist copied again"
fi

printf '\n# Density fill is left to the chip, see above\n' >> "$scratch/flow/config.mk"
build
expect "" "comment added to the config"

# Changed hooks and settings
printf 'set rebuild_test_cts_marker 1\n' >> "$scratch/flow/$cts_hook"
build
expect "cts route eco final" "line added to the clock tree hook $cts_hook"

printf 'set rebuild_test_tie_marker 1\n' >> "$scratch/flow/tie_share.tcl"
build
expect "gp place cts route eco final" "line added to tie_share.tcl, which scan_stitch.tcl sources"

printf 'set rebuild_test_spares 1\n' > "$scratch/flow/spares.tcl"
printf 'source [file join [file dirname [info script]] spares.tcl]\n' >> "$scratch/flow/scan_stitch.tcl"
build
expect "gp place cts route eco final" "new spares.tcl sourced from scan_stitch.tcl"

printf 'set rebuild_test_spares 2\n' > "$scratch/flow/spares.tcl"
build
expect "gp place cts route eco final" "spares.tcl changed"

printf 'resize _39095_ sg13g2_nand2b_2\n' >> "$scratch/eco_edits.txt"
build
expect "eco final" "edit added to the ECO edits file"

sed -i 's/^export MAX_REPAIR_ANTENNAS_ITER_DRT = 3$/export MAX_REPAIR_ANTENNAS_ITER_DRT = 4/' "$scratch/flow/config.mk"
build
expect "route eco final" "routing setting changed"

sed -i 's/^export PLACE_DENSITY = .*/export PLACE_DENSITY = 0.60/' "$scratch/flow/config.mk"
build
expect "gp place cts route eco final" "placement density changed"

printf '// netlist changed\n' >> "$scratch/synth/sitges_trp.v"
build
expect "netlist floorplan gp place cts route eco final" "netlist changed"

rm "$results/4_cts.odb"
build
expect "cts route eco final" "clock tree result removed"

# A stage whose earlier stage has no stamp runs
rm "$scratch/build/layout/stamps/route.sha256"
build layout-eco
expect "eco" "ECO stage after the route stamp was removed"
build
expect "route eco final" "every stage after the route stamp was removed"

# A failed stage keeps no stamp
printf 'set rebuild_test_cts_marker 2\n' >> "$scratch/flow/$cts_hook"
STAND_IN_FAIL=do-cts build
if [ "$status" -ne 0 ] && [ "$ran" = cts ]; then
    report ok "failed clock tree stage stops the build"
else
    report bad "failed clock tree stage: status $status, ran '${ran:-nothing}'"
fi
build
expect "cts route eco final" "clock tree stage after its failure"

# Refusals of the stage inputs script
refuse() {
    cp "$scratch/flow/$1" "$scratch/saved"
    printf '%s\n' "$2" >> "$scratch/flow/$1"
    build
    expect_refusal "$3" "$4"
    cp "$scratch/saved" "$scratch/flow/$1"
}
refuse config.mk 'this line is not make' "unparsed line" "unparsed config line"
refuse config.mk 'export POST_CTS_TCL = $(FLOW_DIR)/absent.tcl' "absent.tcl does not exist" "missing hook"
refuse config.mk 'export POST_SPARES_TCL = $(FLOW_DIR)/spares.tcl' "belongs to no stage" "unknown hook variable"
refuse tie_share.tcl 'source [glob [file dirname [info script]]/*.tcl]' "cannot resolve" "unresolved source"
refuse tie_share.tcl 'source $::env(NO_SUCH_SETTING)/more.tcl' "cannot resolve" "source from an unset variable"
refuse "$cts_hook" 'source [file join [file dirname [info script]] gone.tcl]' "gone.tcl, which does not exist" \
    "source of a missing file"
build
expect "" "inputs restored after the refusals"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

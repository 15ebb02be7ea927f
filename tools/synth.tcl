# gatesyn script for sitges_trp: gatesyn tools/synth.tcl OUT_DIR [RTL_DIR] [THREADS]

set out_dir [lindex $argv 0]
set rtl_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl"}]
set threads [expr {[llength $argv] > 2 ? [lindex $argv 2] : 8}]
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR \[RTL_DIR\] \[THREADS\]"
}
set project [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out_dir

# Libraries
# The first Liberty sets the units, so the cells come before the macro.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Cells that the platform excludes. The instantiated clock gates stay, as
# cells placed by the source.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set_thread_count $threads

# Registers and macros
# Sign-off compares the final netlist register by register with the RTL, so
# every register keeps its name and polarity, constant and equal ones too.
# Every macro stays, also one whose outputs nothing reads yet.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Design
# The sources are those that design.json lists, taken from RTL_DIR by name so
# that a changed copy of the RTL can stand in.
# SYNTH_DESIGN names another design file, such as a metal fix's, whose
# defines are passed on.
set design_file $project/design.json
if {[info exists ::env(SYNTH_DESIGN)] && $::env(SYNTH_DESIGN) ne ""} {
    set design_file [file normalize $::env(SYNTH_DESIGN)]
}
set handle [open $design_file]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
    error "design.json lists no files"
}
set sources {}
foreach {quoted name} [regexp -all -inline {"([^"]+)"} $listed] {
    lappend sources [file join $rtl_dir [file tail $name]]
}
set defines {}
# The design's own defines are a key of the top object, two spaces in; the
# bench's defines further in are not the design's.
if {[regexp {\n  "defines"\s*:\s*\[([^\]]*)\]} $design -> listed_defines]} {
    foreach {quoted name} [regexp -all -inline {"([^"]+)"} $listed_defines] {
        lappend defines -define $name
    }
}
read_rtl -top sitges_trp {*}$defines $sources
read_sdc -read_dir /opt/signoff $project/constraints/sitges_trp.sdc

# Keep the instantiated clock gates, also one whose enable is constant, which
# would otherwise be dissolved. Registers (named with a $ tag before synthesis)
# are skipped because they have no library cell yet.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string first {$} [get_full_name $cell]] >= 0} continue
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
} else {
    flow_warning "no instantiated clock gate (sg13g2_slgcp_1) found"
}

# Keep the metal revision's tie cells and bit nets, so that the read
# multiplexer reads each bit from its own tie net and a metal fix can move it.
set revision_cells {}
set revision_nets {}
foreach cell [get_cells -hierarchical *u_metal_rev*] {
    if {[get_property $cell ref_name] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend revision_cells $cell
    }
}
if {[llength $revision_cells] != 8} {
    error "metal revision: [llength $revision_cells] tie cells found, 8 expected"
}
set_dont_touch $revision_cells

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/sitges_trp.v
write_reference -findings $out_dir/reference.found $out_dir/reference.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt

# gatesyn script for a report-only build with the units kept: gatesyn tools/synth_units.tcl OUT_DIR [RTL_DIR] [THREADS]

set out_dir [lindex $argv 0]
set rtl_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl"}]
set threads [expr {[llength $argv] > 2 ? [lindex $argv 2] : 8}]
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synth_units.tcl OUT_DIR \[RTL_DIR\] \[THREADS\]"
}
set project [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out_dir

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set_thread_count $threads

# Registers and macros, as in synth.tcl
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Kept units
# The borders are kept without -across, so no logic is merged over them. The
# total therefore comes out a little above the flat build, and that difference
# is reported beside the units.
set_keep_hierarchy {
    trp_ingress trp_object_table trp_window trp_cost trp_match trp_fit
    trp_calendar trp_valve_drain trp_track_table trp_regs trp_axi_bridge
    trp_raw_pipe trp_sram_2p trp_clock_gate trp_reset_sync trp_sync
}

# Design
set handle [open $project/design.json]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
    error "design.json lists no files"
}
set sources {}
foreach {quoted name} [regexp -all -inline {"([^"]+)"} $listed] {
    lappend sources [file join $rtl_dir [file tail $name]]
}
read_rtl -top sitges_trp $sources
read_sdc -read_dir /opt/signoff $project/constraints/sitges_trp.sdc

# Instantiated clock gates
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

synthesize

# Reports
write_netlist $out_dir/sitges_trp_units.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt

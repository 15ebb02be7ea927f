# SDF of the final netlist for one mode and one corner

foreach variable {SDF_NETLIST SDF_LIBS SDF_SPEF SDF_SDC SDF_MODE SDF_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "write_sdf: $variable is not set"
    }
}
foreach path [list $::env(SDF_NETLIST) $::env(SDF_SPEF) $::env(SDF_SDC) {*}$::env(SDF_LIBS)] {
    if {![file isfile $path]} {
        error "write_sdf: $path is missing"
    }
}
if {$::env(SDF_MODE) ni {func scan_shift}} {
    error "write_sdf: unknown mode '$::env(SDF_MODE)'"
}

# Netlist and one corner's libraries
#
# SDF_LIBS must hold a single corner, because with several loaded the
# written delays would mix corners.
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design sitges_trp
read_spef $::env(SDF_SPEF)

# Constraints of the mode after the tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SDF_MODE)
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# Slack as the sign-off times it
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Delays
#
# The reset assertion reaches the flops' outputs in the simulation, so the
# reset arcs are switched on for the file. The timer leaves them out by
# default and they would be written as zero. This moves a few other early
# slews by up to 5 ps.
set sta_preset_clear_arcs_enabled 1
file mkdir [file dirname $::env(SDF_OUT)]
write_sdf -digits 4 $::env(SDF_OUT)
puts "SDF written: $::env(SDF_OUT)"

# SDF of the final netlist for one mode and one corner, with the timing file of its scaled copy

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
#
# The timer has no query for derates or clock uncertainty, so the two
# commands are wrapped while the constraints are read and their arguments
# kept for the timing file.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SDF_MODE)
set sdc_calls {}
foreach command {set_timing_derate set_clock_uncertainty} {
    rename $command sdc_$command
    proc $command {args} [format {
        lappend ::sdc_calls [list %1$s {*}$args]
        uplevel 1 [list sdc_%1$s {*}$args]
    } $command]
}
read_sdc $::env(SDF_SDC)
foreach command {set_timing_derate set_clock_uncertainty} {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# Derates and uncertainty
#
# The scaled copy takes one early and one late factor for every cell and
# wire, and one setup and one hold uncertainty for every clock, so any other
# form stops the session.
array set factors {-early {} -late {}}
array set kinds {-early {} -late {}}
array set uncertainty {-setup {} -hold {}}
foreach call $sdc_calls {
    set arguments [lassign $call command]
    lassign $arguments side value objects
    if {[llength $arguments] == 3 && $command eq "set_timing_derate"
        && $side in {-early -late} && $objects in {-cell_delay -net_delay}} {
        lappend factors($side) $value
        lappend kinds($side) $objects
    } elseif {[llength $arguments] == 3 && $command eq "set_clock_uncertainty"
              && $side in {-setup -hold} && [llength $objects] == [llength [all_clocks]]} {
        lappend uncertainty($side) $value
    } else {
        error "write_sdf: the scaled SDF has no form for '$call'"
    }
}
foreach side {-early -late} {
    set values [lsort -unique -real $factors($side)]
    if {[lsort $kinds($side)] ne {-cell_delay -net_delay} || [llength $values] != 1} {
        error "write_sdf: $side derates '$factors($side)' on '$kinds($side)', not one factor for cells and wires"
    }
    set timing([string range $side 1 end]) [lindex $values 0]
}
foreach side {-setup -hold} {
    set values [lsort -unique -real $uncertainty($side)]
    if {[llength $values] != 1} {
        error "write_sdf: $side uncertainty '$uncertainty($side)', not one value for all clocks"
    }
    set timing([string range $side 1 end]_uncertainty) [lindex $values 0]
}
foreach clock {clk axi_clk} {
    set timing(${clock}_period) [format %.4f [get_property [get_clocks $clock] period]]
}

# Slack as the sign-off times it
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set timing(setup_slack) [format %.4f [worst_slack -max]]
set timing(hold_slack) [format %.4f [worst_slack -min]]

# Slack with one factor on both clock paths of each check, as in a simulation
# of the scaled copy: the late factor for setup, the early one for hold. Its
# difference to the sign-off's slack is the part of the derate that a single
# delay for each arc cannot show.
proc set_one_factor {factor} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early $factor $kind
        set_timing_derate -late $factor $kind
    }
}
set_one_factor $timing(late)
puts -nonewline "one factor, "
report_worst_slack -max -digits 3
set timing(setup_slack_one_factor) [format %.4f [worst_slack -max]]
set_one_factor $timing(early)
puts -nonewline "one factor, "
report_worst_slack -min -digits 3
set timing(hold_slack_one_factor) [format %.4f [worst_slack -min]]

# Back to the constraints' derates
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $timing(early) $kind
    set_timing_derate -late $timing(late) $kind
}

# Delays
#
# The reset assertion reaches the flops' outputs in the simulation, so the
# reset arcs are switched on for the file. The timer leaves them out by
# default and they would be written as zero. This moves a few other early
# slews by up to 5 ps. The derates never reach the file.
set sta_preset_clear_arcs_enabled 1
file mkdir [file dirname $::env(SDF_OUT)]
write_sdf -digits 4 $::env(SDF_OUT)
puts "SDF written: $::env(SDF_OUT)"

# Timing file beside the SDF, as "name value" lines
set timing_file [file rootname $::env(SDF_OUT)].timing
set stream [open $timing_file w]
foreach name [lsort [array names timing]] {
    puts $stream "$name $timing($name)"
}
close $stream
puts "timing written: $timing_file"

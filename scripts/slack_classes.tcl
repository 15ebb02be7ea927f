# Setup or hold slack of the func mode by path class, one corner (run in openroad)

proc fail {message} {
    puts "ERROR slack_classes: $message"
    exit 1
}

proc required {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    return $path
}

proc setting {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
foreach variable {PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_2P_256x32_c2_bm_bist

set def_file [required [setting CLASS_DEF $root/build/layout/final/sitges_trp.def]]
set spef_file [setting CLASS_SPEF ""]
if {$spef_file ne "placement"} {
    required $spef_file
}
set sdc_file [required [setting CLASS_SDC $root/constraints/sitges_trp.sdc]]
set corner [setting CLASS_CORNER slow]
set check [setting CLASS_CHECK setup]
set report_file [setting CLASS_PATHS ""]
set worst_count [setting CLASS_WORST 20]

switch -- $corner {
    slow {
        set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/${macro}_slow_1p08V_125C.lib]
    }
    fast {
        set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/${macro}_fast_1p32V_m55C.lib]
    }
    default {
        fail "unknown corner '$corner'"
    }
}
switch -- $check {
    setup {
        set delay max
    }
    hold {
        set delay min
    }
    default {
        fail "unknown check '$check'"
    }
}

# Design, one corner loaded
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/$macro.lef] {
    read_lef [required $lef]
}
foreach lib $libs {
    read_liberty [required $lib]
}
read_def $def_file

# Port budgets count from the built tree's mean arrival. A placed layout,
# named by CLASS_SPEF=placement, has no tree yet: its clocks stay ideal and
# its wires are estimated from the placement.
set ::env(SIGNOFF_MODE) func
if {$spef_file eq "placement"} {
    set ::clock_tree_built 0
    source [required $platform/setRC.tcl]
    read_sdc $sdc_file
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_spef $spef_file
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
puts "CLASS_INPUT grade=[setting TRP_GRADE 154] corner=$corner check=$check spef=[file tail $spef_file]"

# Classes
#
# A path takes the first class that fits: port, clock crossing, SRAM read
# (launched by a macro), SRAM write (captured by a macro), match loop (from
# and to the match unit's registers), fit (captured in the fit pipeline),
# window (captured in the window or its cost units), then other.
proc is_flop {cell} {
    return [expr {[$cell find_pin CLK] ne "NULL" && [$cell find_pin Q] ne "NULL"}]
}

proc cell_name {pin} {
    set cell [$pin instance]
    if {$cell eq "" || $cell eq "NULL"} {
        return ""
    }
    return [get_full_name $cell]
}

proc is_macro {pin} {
    set cell [$pin instance]
    return [expr {$cell ne "" && $cell ne "NULL" && [get_property $cell ref_name] eq $::macro}]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    return [get_name $clock]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_cell [cell_name $start]
    set end_cell [cell_name $end]
    if {$start_cell eq "" || $end_cell eq ""} {
        return port
    }
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock [clock_name [get_property $path endpoint_clock]]
    if {$start_clock ne $end_clock} {
        return clk_axi_clk
    }
    if {[is_macro $start]} {
        return sram_read
    }
    if {[is_macro $end]} {
        return sram_write
    }
    if {[string match u_match.* $start_cell] && [string match u_match.* $end_cell]} {
        return match_loop
    }
    if {[string match u_fit.* $end_cell]} {
        return fit
    }
    if {[string match u_window.* $end_cell]} {
        return window
    }
    return other
}

set classes {match_loop fit window sram_read sram_write port clk_axi_clk other}
foreach class $classes {
    set worst($class) ""
    set total($class) 0.0
    set failing($class) 0
}

proc count_path {class slack} {
    if {$::worst($class) eq "" || $slack < $::worst($class)} {
        set ::worst($class) $slack
    }
    if {$slack < 0} {
        set ::total($class) [expr {$::total($class) + $slack}]
        incr ::failing($class)
    }
}

# Every endpoint's worst path; the failing ones add to the class figures
set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    fail "no timed path"
}
set endpoint_count [llength $paths]
foreach path $paths {
    set class [path_class $path]
    if {$class ne "match_loop"} {
        count_path $class [get_property $path slack]
    }
}

# Worst paths with their cells and wires
#
# Each search frees the paths of the one before, so the worst paths are
# written before the loop's own search below.
if {$report_file ne ""} {
    set worst_paths [lrange $paths 0 [expr {$worst_count - 1}]]
    set stream [open $report_file w]
    set rank 0
    foreach path $worst_paths {
        incr rank
        puts $stream [format "%2d %-12s %8.3f  %s -> %s" $rank [path_class $path] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $stream
    report_checks -path_delay $delay -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap input_pins fanout} -digits 3 >> $report_file
}
unset paths

# Match loop
#
# The loop row takes every path from and to the match unit's registers, the
# selection of the layout measure's loop figure, and each loop endpoint's
# worst such path. An endpoint whose worst path comes from outside the loop
# (the window's head into the match fields, say) would otherwise leave the
# loop row, so it is counted there and under the class of its worst path.
set loop_registers [lmap cell [get_cells -quiet u_match.*] {expr {[is_flop $cell] ? $cell : [continue]}}]
if {![llength $loop_registers]} {
    fail "no registers named u_match.*"
}
set loop_paths [find_timing_paths -path_delay $delay -from $loop_registers -to $loop_registers \
    -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $loop_paths]} {
    fail "no timed path from and to the match registers"
}
foreach path $loop_paths {
    count_path match_loop [get_property $path slack]
}
set loop_worst [lindex $loop_paths 0]

puts "CLASS_ENDPOINTS $endpoint_count"
puts "CLASS_LOOP_REGISTERS [llength $loop_registers] endpoints [llength $loop_paths]"
puts [format "CLASS_LOOP_WORST %.3f %s -> %s" [get_property $loop_worst slack] \
    [get_full_name [get_property $loop_worst startpoint]] [get_full_name [get_property $loop_worst endpoint]]]
foreach class $classes {
    if {$worst($class) eq ""} {
        set value none
    } else {
        set value [format %.3f $worst($class)]
    }
    puts [format "CLASS %-12s worst %8s  total %9.3f  failing %5d" $class $value $total($class) $failing($class)]
}

# Clock tree of the final layout at one corner, per clock root and per clock gate

proc fail {message} {
    puts "ERROR clock_report: $message"
    exit 1
}

proc setting {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

proc required {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    return $path
}

foreach variable {PDK_ROOT FLOW_HOME CLOCK_CORNER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_2P_256x32_c2_bm_bist
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Inputs
#
# The SRAM has no -40 C view, so the fast corner takes its -55 C one, as the
# timing models do.
set sram_corner [dict create \
    slow_1p08V_125C slow_1p08V_125C \
    typ_1p20V_25C typ_1p20V_25C \
    fast_1p32V_m40C fast_1p32V_m55C]
if {![dict exists $sram_corner $corner]} {
    fail "unknown corner '$corner', expected one of [dict keys $sram_corner]"
}
set default_libs [list $platform/lib/sg13g2_stdcell_$corner.lib \
                      $sram/lib/${macro}_[dict get $sram_corner $corner].lib]
set libs [setting CLOCK_LIBS $default_libs]
set lefs [setting CLOCK_LEFS [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                                  $sram/lef/$macro.lef]]
set verilog [setting CLOCK_VERILOG ""]
set def [setting CLOCK_DEF $root/build/layout/final/sitges_trp.def]
set spef [setting CLOCK_SPEF $root/build/signoff/sitges_trp/parasitics/$corner.spef]
set sdc [setting CLOCK_SDC $root/constraints/sitges_trp.sdc]
set clocks {clk axi_clk}

# Design, parasitics and constraints
foreach path [list {*}$lefs {*}$libs $spef $sdc [expr {$verilog ne "" ? $verilog : $def}]] {
    required $path
}
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
if {$verilog ne ""} {
    read_verilog $verilog
    link_design sitges_trp
    set layout $verilog
} else {
    read_def $def
    set layout $def
}
read_spef $spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

# Tree walk
#
# A stage is a buffer, inverter or delay cell, or a clock gate. A sink is a
# register or SRAM clock pin. Each sink belongs to the nearest gate or root
# above it, and its level counts every stage from the port down to it.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

proc is_gate {cell} {
    return [string match sg13g2_slgcp* [get_property $cell ref_name]]
}

proc is_stage {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc output_net {cell} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
        fail "clock stage [get_full_name $cell] has [llength $outputs] outputs"
    }
    return [get_nets -quiet -of_objects [lindex $outputs 0]]
}

# Fills ::sinks($node) with {pin level} and ::gates($node) with the gates
# right below it.
proc walk {node clock net level} {
    if {$net eq ""} {
        return
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[dict exists $::register_clock_pins $name]} {
            lappend ::sinks($node) [list $pin $level]
        } elseif {[is_gate $cell] && [get_property $pin lib_pin_name] eq "CLK"} {
            set gate [get_full_name $cell]
            if {[info exists ::clock_of($gate)]} {
                fail "clock gate $gate is reached from both $::clock_of($gate) and $clock"
            }
            set ::clock_of($gate) $clock
            set ::gate_level($gate) [expr {$level + 1}]
            set ::sinks($gate) {}
            set ::gates($gate) {}
            lappend ::gates($node) $gate
            walk $gate $clock [output_net $cell] [expr {$level + 1}]
        } elseif {[string match sg13g2_antenna* [get_property $cell ref_name]]} {
            # The router's antenna diodes hang on some clock nets and carry nothing on.
            continue
        } elseif {[is_stage $cell]} {
            walk $node $clock [output_net $cell] [expr {$level + 1}]
        } else {
            fail "clock $clock reaches $name ([get_property $cell ref_name]), which is neither a stage nor a sink"
        }
    }
}

set block [ord::get_db_block]
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
        fail "the constraints define no clock $clock"
    }
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "the layout has no connected port $clock"
    }
    set ::clock_of($clock) $clock
    set sinks($clock) {}
    set gates($clock) {}
    walk $clock $clock [get_nets [[$port getNet] getName]] 0
}

# Every gate of the layout must hang on a tree.
set layout_gates [lsort [lmap cell [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *] {get_full_name $cell}]]
foreach gate $layout_gates {
    if {![info exists clock_of($gate)]} {
        fail "clock gate $gate is on no tree of $clocks"
    }
}
set nodes {}
foreach clock $clocks {
    lappend nodes $clock {*}[lsort [lmap gate [array names gate_level] {
        expr {$clock_of($gate) eq $clock ? $gate : [continue]}
    }]]
}

# Figures
#
# Arrival and slew are the late rising-edge values, so they carry the
# constraints' late derate of 1.05 like every clock path in the timing
# report. Every sink in this layout is rising-edge triggered.
proc figure_line {fields} {
    set text "FIGURE clock_tree"
    dict for {key value} $fields {
        append text " $key=$value"
    }
    puts $text
}

set errors {}
set rows {}
foreach node $nodes {
    set kind [expr {$node in $clocks ? "clock" : "gate"}]
    if {![llength $sinks($node)]} {
        lappend errors "$kind $node drives no register or SRAM clock pin"
        continue
    }
    set arrivals {}
    set slews {}
    set levels {}
    foreach sink $sinks($node) {
        lassign $sink pin level
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
            fail "sink [get_full_name $pin] has no arrival or slew ('$arrival', '$slew')"
        }
        lappend arrivals $arrival
        lappend slews $slew
        lappend levels $level
    }
    # Distance from the gate (or the clock port) to the middle of its sinks
    if {$kind eq "gate"} {
        set origin [[$block findInst $node] getLocation]
    } else {
        set box [[$block findBTerm $node] getBBox]
        set origin [list [$box xMin] [$box yMin]]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks($node) {
        set location [[$block findInst [get_full_name [get_cells -of_objects [lindex $sink 0]]]] getLocation]
        set sum_x [expr {$sum_x + [lindex $location 0]}]
        set sum_y [expr {$sum_y + [lindex $location 1]}]
    }
    set microns [$block getDbUnitsPerMicron]
    set offset [expr {hypot($sum_x / [llength $sinks($node)] - [lindex $origin 0], \
                            $sum_y / [llength $sinks($node)] - [lindex $origin 1]) / $microns}]

    set count [llength $arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set fields [dict create \
        corner $corner \
        node $node \
        kind $kind \
        clock $clock_of($node) \
        sinks $count \
        gates [llength $gates($node)] \
        levels_min [tcl::mathfunc::min {*}$levels] \
        levels_max [tcl::mathfunc::max {*}$levels] \
        skew_ns [format %.3f [expr {$high - $low}]] \
        insertion_mean_ns [format %.3f [expr {[tcl::mathop::+ {*}$arrivals] / $count}]] \
        insertion_min_ns [format %.3f $low] \
        insertion_max_ns [format %.3f $high] \
        slew_max_ns [format %.3f [tcl::mathfunc::max {*}$slews]] \
        offset_um [format %.1f $offset]]
    figure_line $fields
    lappend rows $fields
}

# Readable table
set columns {node clock sinks gates levels skew_ns insertion_mean_ns insertion_min_ns insertion_max_ns slew_max_ns}
set headings {Node Clock Sinks Gates Levels Skew Mean Min Max "Slew max"}
set width [tcl::mathfunc::max 4 {*}[lmap row $rows {string length [dict get $row node]}]]
set pattern "%-${width}s  %-7s  %5s  %5s  %6s  %6s  %6s  %6s  %6s  %8s"
puts ""
puts "Clock tree at $corner (insertion and slew in ns, from [file tail $layout])"
puts [format $pattern {*}$headings]
foreach row $rows {
    dict set row levels "[dict get $row levels_min]-[dict get $row levels_max]"
    puts [format $pattern {*}[lmap column $columns {dict get $row $column}]]
}
puts ""

foreach message $errors {
    puts "ERROR clock_report: $message"
}
if {[llength $errors]} {
    exit 1
}

# The end line tells a reader of the log that the session finished.
puts "FIGURE clock_tree_end corner=$corner nodes=[llength $rows]"

# Layout figures of sitges_trp that sign-off does not report (run in openroad)

proc fail {message} {
    puts "ERROR measure_layout: $message"
    exit 1
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

proc required {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    return $path
}

proc input_file {variable default} {
    set path $default
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set path $::env($variable)
    }
    if {$path eq ""} {
        fail "$variable names no file"
    }
    return [required $path]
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

set def_file [input_file MEASURE_DEF $root/build/layout/final/sitges_trp.def]
set synth_file [input_file MEASURE_SYNTH $root/build/synth/sitges_trp.v]
set sdc_file [input_file MEASURE_SDC $root/constraints/sitges_trp.sdc]
set spef_file [file rootname $def_file].spef
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    set spef_file [input_file MEASURE_SPEF ""]
}

# Design at the slow corner
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/$macro.lef] {
    read_lef [required $lef]
}
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/${macro}_slow_1p08V_125C.lib] {
    read_liberty [required $lib]
}
read_def $def_file

# Constraints of the func mode
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

if {[file isfile $spef_file]} {
    read_spef $spef_file
    figure parasitics [file tail $spef_file]
} else {
    source [required $platform/setRC.tcl]
    estimate_parasitics -placement
    figure parasitics placement_estimate
}

# Clocks propagate through the tree once there is one. Before the tree a
# clock net still drives thousands of sinks, so the clocks stay ideal.
# The fanout of a net counts its loads, not its driver.
set fanout 0
foreach net [lsort -unique [get_nets -quiet -of_objects [all_registers -clock_pins]]] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set fanout [expr {max($fanout, [llength $loads])}]
}
set clock_tree [expr {$fanout <= 64}]
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}
figure clock_tree [expr {$clock_tree ? "built" : "none"}]
figure clock_sink_fanout_max $fanout

# Starting utilization
#
# The synthesized netlist is read as text, because the database holds the
# layout's own netlist with scan flops and buffers.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stream [open $synth_file]
set text [read $stream]
close $stream
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach {line master} [regexp -all -line -inline {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S} $text] {
    set lef_master [$db findMaster $master]
    if {$lef_master eq "NULL"} {
        fail "synthesized cell $master has no LEF view"
    }
    set area [expr {double([$lef_master getWidth]) * [$lef_master getHeight] / $dbu / $dbu}]
    if {[$lef_master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
if {$cell_count == 0 || $macro_area == 0.0} {
    fail "$synth_file holds no cells or no macros"
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
figure synthesized_cells $cell_count
figure synthesized_cell_area_um2 [format %.0f $cell_area]
figure macro_area_um2 [format %.0f $macro_area]
figure core_area_um2 [format %.0f $core_area]
figure starting_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Outline
set die [$block getDieArea]
figure core_um [format %.2fx%.2f $core_width $core_height]
figure core_aspect [format %.3f [expr {$core_width / $core_height}]]
figure die_aspect [format %.3f [expr {double([$die dx]) / [$die dy]}]]

# Port registers
#
# An output register drives its port through buffers and inverters only. An
# input register takes its port on D through at most two gates besides
# buffers, which covers a load enable in front of the flop.
proc passes {cell} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]
}

proc is_flop {cell} {
    return [expr {[$cell find_pin CLK] ne "NULL" && [$cell find_pin Q] ne "NULL"}]
}

proc connected {pin} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && ![$other is_top_level_port]} {
            lappend found $other
        }
    }
    $pins finish
    return $found
}

proc input_registers {pin gates} {
    set found {}
    foreach load [connected $pin] {
        if {![$load is_load]} {
            continue
        }
        set cell [$load instance]
        if {[is_flop $cell]} {
            if {[get_property $load lib_pin_name] eq "D"} {
                lappend found $cell
            }
            continue
        }
        set left [expr {[passes $cell] ? $gates : $gates - 1}]
        if {$left < 0 || [$cell find_pin GCLK] ne "NULL" || [get_property $cell is_macro]} {
            continue
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            lappend found {*}[input_registers $out $left]
        }
    }
    return $found
}

proc output_register {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set drivers [lmap other [connected $pin] {expr {[$other is_driver] ? $other : [continue]}}]
        if {[llength $drivers] != 1} {
            return ""
        }
        set cell [[lindex $drivers 0] instance]
        if {[is_flop $cell]} {
            return $cell
        }
        if {![passes $cell]} {
            return ""
        }
        set pin [$cell find_pin A]
    }
    return ""
}

set port_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {$name in {clk axi_clk rst_n axi_rst_n scan_en scan_mode} || [string match scan_in* $name]
        || [$pin is_pwr_gnd]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend port_registers {*}[input_registers $pin 2]
    } else {
        lappend port_registers {*}[output_register $pin]
    }
}
set port_registers [lsort -unique $port_registers]

# Clock latency
#
# A sink's latency is the late arrival of a rising edge at its clock pin,
# which is the clock's own rising edge because the trees only buffer and both
# clocks rise at time 0. Skew is the spread of the latencies in a group.
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc clock_group {clock group pins} {
    set latencies {}
    foreach pin $pins {
        if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
            continue
        }
        set value [latency $pin]
        if {$value eq ""} {
            fail "$group clock pin [get_full_name $pin] has no arrival"
        }
        lappend latencies $value
    }
    figure $clock.$group.sinks [llength $latencies]
    if {![llength $latencies]} {
        return ""
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    figure $clock.$group.insertion_min_ns [format %.3f $low]
    figure $clock.$group.insertion_mean_ns [format %.3f $mean]
    figure $clock.$group.insertion_max_ns [format %.3f $high]
    figure $clock.$group.skew_ns [format %.3f [expr {$high - $low}]]
    return $mean
}

set register_pins [lmap cell $port_registers {$cell find_pin CLK}]
set macro_pins {}
foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    lappend macro_pins [$cell find_pin A_CLK] [$cell find_pin B_CLK]
}
if {![llength $macro_pins]} {
    fail "the layout has no $macro"
}
foreach clock {clk axi_clk} {
    if {[get_clocks -quiet $clock] eq ""} {
        fail "the constraints define no clock $clock"
    }
    if {$clock_tree} {
        set port_mean($clock) [clock_group $clock port_registers $register_pins]
        clock_group $clock macros $macro_pins
    }
}

# The two clocks are timed as one system, so their trees must meet.
if {$clock_tree && $port_mean(clk) ne "" && $port_mean(axi_clk) ne ""} {
    figure clk_minus_axi_clk.port_registers_ns [format %.3f [expr {$port_mean(clk) - $port_mean(axi_clk)}]]
}

# Match loop
#
# The loop closes through the winner list (list_valid, list_index and
# list_time), whose entries compare against the next objects' slot indices.
set match_registers [lmap cell [get_cells -quiet u_match.*] {expr {[is_flop $cell] ? $cell : [continue]}}]
set winner_list [lmap cell [get_cells -quiet u_match.list_*] {expr {[is_flop $cell] ? $cell : [continue]}}]
if {![llength $match_registers] || ![llength $winner_list]} {
    fail "no registers named u_match.* or u_match.list_*"
}
set list_names [lsort -unique [lmap cell $winner_list {regsub {\\?\[.*} [get_full_name $cell] ""}]]
figure match_registers [llength $match_registers]
figure winner_list_registers [llength $winner_list]
figure winner_list [join $list_names ,]

proc worst_path {name from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no timed path for $name"
    }
    set path [lindex $paths 0]
    figure ${name}_slack_ns [format %.3f [get_property $path slack]]
    figure ${name}_start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    figure ${name}_end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}

worst_path match_loop $match_registers $match_registers
worst_path winner_list_loop $winner_list $winner_list

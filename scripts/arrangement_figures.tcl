# Figures of a placed floorplan for comparing arrangements (run in openroad):
# the match core's spread, the bus lane and global-route congestion

proc fail {message} {
    puts "ERROR arrangement_figures: $message"
    exit 1
}

proc required {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    return $path
}

foreach variable {PDK_ROOT FLOW_HOME FIGURES_DEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_2P_256x32_c2_bm_bist
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef] {
    read_lef [required $lef]
}
read_def [required $::env(FIGURES_DEF)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Spread of a unit: bounding box, and the mean distance of its cells from
# their centre of gravity
proc spread {label pattern} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $xs]} {
        fail "no cell matches $pattern"
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set total 0.0
    foreach x $xs y $ys {
        set total [expr {$total + hypot($x - $cx, $y - $cy)}]
    }
    puts [format "FIGURE %s_cells %d" $label [llength $xs]]
    puts [format "FIGURE %s_centre_um %.1f %.1f" $label [um $cx] [um $cy]]
    puts [format "FIGURE %s_box_um %.1f x %.1f" $label \
        [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
        [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
    puts [format "FIGURE %s_mean_distance_um %.1f" $label [um [expr {$total / [llength $xs]}]]]
}
spread match_unit {^u_match[./]}
spread match_core {^(u_window|u_match)[./]}
spread fit {^u_fit[./]}

# Bus lane: the strip between the two stage fences, and the cells in it
# that are not the bus's own flops or buffers
set fences {}
foreach name {raw_stage1 raw_stage2} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        fail "no region $name"
    }
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [lindex $fences 0] ax0 ay0 ax1 ay1
lassign [lindex $fences 1] bx0 by0 bx1 by1
if {min($ax1, $bx1) > max($ax0, $bx0)} {
    set lane [list [expr {min($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {max($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
} else {
    set lane [list [expr {min($ax1, $bx1)}] [expr {min($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {max($ay1, $by1)}]]
}
lassign $lane lx0 ly0 lx1 ly1
set intruders 0
set example ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(buf|inv|tie|fill|decap|antenna)} $master]
        || [regexp {^u_raw_pipe[./]} [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $lx0 && $x < $lx1 && $y > $ly0 && $y < $ly1} {
        incr intruders
        set example [$inst getName]
    }
}
puts [format "FIGURE lane_um %.1f %.1f %.1f %.1f" [um $lx0] [um $ly0] [um $lx1] [um $ly1]]
puts "FIGURE lane_other_cells $intruders $example"

# Congestion at global route, with the flow's layer adjustments
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5
set report [file rootname $::env(FIGURES_DEF)]_congestion.rpt
if {[info exists ::env(FIGURES_CONGESTION)]} {
    set report $::env(FIGURES_CONGESTION)
}
global_route -congestion_report_file $report -allow_congestion -verbose
puts "FIGURE congestion_report $report"

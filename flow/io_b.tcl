# Pin placement of derivative B by port group and edge

source [file join [file dirname [info script]] floorplan_b_slots.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::pin_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set plan [b_plan]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND} } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# First track of a layer at or beyond a position (um)
proc on_track { layer axis position } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  foreach track $tracks {
    if { $track >= round($position * $dbu) } {
      return [expr {$track / double($dbu)}]
    }
  }
  utl::error FLW 114 "No $layer track at $position um."
}

# Pins along one edge from start in steps of pitch (um); returns the end
proc place_edge { names edge start pitch } {
  lassign $::pin_die die_x0 die_y0 die_x1 die_y1
  set position $start
  foreach name $names {
    switch $edge {
      west - east {
        set y [on_track Metal3 y $position]
        set x [expr {$edge eq "west" ? $die_x0 + 0.5 : $die_x1 - 0.5}]
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2}
      }
      south - north {
        set x [on_track Metal2 x $position]
        set y [expr {$edge eq "south" ? $die_y0 + 0.5 : $die_y1 - 0.5}]
        place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0}
      }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Pins spread evenly over a span, at least the minimum pitch apart; returns
# the first and last position
proc spread_edge { names edge from to minimum } {
  set pitch [expr {max($minimum, ($to - $from) / double([llength $names]))}]
  set start [expr {($from + $to - $pitch * ([llength $names] - 1)) / 2.0}]
  place_edge $names $edge $start $pitch
  return [list $start [expr {$start + $pitch * ([llength $names] - 1)}]]
}

# Raw-line bus, packed in the lane at both ends
set bus_pitch 0.96
lassign [lmap value [dict get $plan lane] {microns $value}] lane_x0 lane_y0 lane_x1 lane_y1
set bus_x [expr {($lane_x0 + $lane_x1 - 95 * $bus_pitch) / 2.0}]
place_edge [port_names raw_in*] south $bus_x $bus_pitch
place_edge [port_names raw_out*] north $bus_x $bus_pitch

# South edge, descriptors
#
# Both views enter in the widest stretch of the south edge that no macro
# covers, west of the lane, the upper view west of the lower, at the
# released descriptor pitch. Where no stretch is wide enough (macros on
# an ingress strip along the edge), they spread over the whole edge.
proc free_stretch { plan from to halo } {
  set taken {}
  foreach slot [dict get $plan slots] {
    lassign [lmap value [lrange $slot 2 5] {microns $value}] x0 y0 x1 y1
    if { $y0 - [lindex $::pin_die 1] < 100.0 } {
      lappend taken [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
    }
  }
  set start $from
  set best [list $from $from]
  foreach interval [concat [lsort -real -index 0 $taken] [list [list $to $to]]] {
    lassign $interval a b
    set a [expr {min($a, $to)}]
    if { $a - $start > [lindex $best 1] - [lindex $best 0] } {
      set best [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  return $best
}
set up_ports [concat up_valid up_ready [port_names up_data*]]
set lo_ports [concat lo_valid lo_ready [port_names lo_data*]]
set descriptor_span [expr {([llength $up_ports] + [llength $lo_ports] + 4) * 1.44}]
lassign [free_stretch $plan [lindex $::pin_die 0] [expr {$lane_x0 - 10.0}] $halo] gap_x0 gap_x1
if { $gap_x1 - $gap_x0 >= $descriptor_span } {
  set up_start [expr {($gap_x0 + $gap_x1 - $descriptor_span) / 2.0}]
  set up_end [place_edge $up_ports south $up_start 1.44]
  set lo_end [place_edge $lo_ports south [expr {$up_end + 4 * 1.44}] 1.44]
  set lo_start [expr {$up_end + 4 * 1.44}]
} else {
  set middle [expr {([lindex $::pin_die 0] + 10.0 + $lane_x0 - 10.0) / 2.0}]
  lassign [spread_edge $up_ports south [expr {[lindex $::pin_die 0] + 10.0}] [expr {$middle - 5.0}] 1.44] up_start up_end
  lassign [spread_edge $lo_ports south [expr {$middle + 5.0}] [expr {$lane_x0 - 10.0}] 1.44] lo_start lo_end
}
if { $lo_start < $up_end + 1.44 || $lo_end > $lane_x0 } {
  utl::error FLW 110 "Descriptor pins overlap or run into the lane (up ends at $up_end, lo spans $lo_start to $lo_end)."
}

# East edge, valve commands, level with the calendar
lassign [lmap value [b_unit_box $plan u_calendar] {microns $value}] cal_x0 cal_y0 cal_x1 cal_y1
set valve_ports [concat valve_valid valve_ready [port_names valve_data*]]
set valve_span [expr {[llength $valve_ports] * 1.44}]
set valve_start [expr {max(min(($cal_y0 + $cal_y1 - $valve_span) / 2.0, \
  [lindex $::pin_die 3] - $::env(RAW_STAGE_REACH) - $valve_span), $::env(RAW_STAGE_REACH))}]
place_edge $valve_ports east $valve_start 1.44

# West edge, in the widest gap between the macros along it: scan and
# test control at the foot, then the clocks, then the AXI4-Lite port
set taken {}
foreach slot [dict get $plan slots] {
  lassign [lrange $slot 2 5] x0 y0 x1 y1
  if { [microns $x0] - [lindex $::pin_die 0] < 100.0 } {
    lappend taken [list [expr {[microns $y0] - $halo}] [expr {[microns $y1] + $halo}]]
  }
}
set gap_y0 [lindex $::pin_die 1]
set best {0 0}
foreach interval [concat [lsort -real -index 0 $taken] [list [list [lindex $::pin_die 3] [lindex $::pin_die 3]]]] {
  lassign $interval a b
  if { $a - $gap_y0 > [lindex $best 1] - [lindex $best 0] } {
    set best [list $gap_y0 $a]
  }
  set gap_y0 [expr {max($gap_y0, $b)}]
}
set scan_pins {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
set test_pins {rst_n axi_rst_n scan_en scan_mode}
set axi_pins [port_names s_axi_*]
set west_span [expr {([llength $scan_pins] + [llength $test_pins] + [llength $axi_pins]) * 2.52 + 2 * 5.04}]
lassign $best band_y0 band_y1
if { $band_y1 - $band_y0 < $west_span + 10.0 } {
  utl::error FLW 111 "West pins need [format %.1f $west_span] um, the widest gap is [format %.1f [expr {$band_y1 - $band_y0}]] um."
}
set west_y [expr {($band_y0 + $band_y1 - $west_span) / 2.0}]
set west_y [place_edge $scan_pins west $west_y 2.52]
set west_y [place_edge $test_pins west $west_y 2.52]
set west_y [place_edge {clk axi_clk} west [expr {$west_y + 2.52}] 5.04]
set west_end [place_edge $axi_pins west $west_y 2.52]

# Every port must now have a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED} } {
    utl::error FLW 113 "Port [$bterm getName] has no pin."
  }
}
puts [format "Pins: lane x %.2f to %.2f um, west pins y %.2f to %.2f um" $lane_x0 $lane_x1 \
  [expr {($band_y0 + $band_y1 - $west_span) / 2.0}] $west_end]

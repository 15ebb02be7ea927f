# Macro slots and bus lane of derivative B, shared by its pin and floorplan scripts

proc b_um { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc b_snap_up { value step } {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

proc b_snap_down { value step } {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

# Edge of the SRAM that holds its signal pins, in R0
proc b_pin_edge { sram } {
  set width [$sram getWidth]
  set height [$sram getHeight]
  set edges {}
  foreach mterm [$sram getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$mterm getBBox]
    set gaps [dict create \
      south [$box yMin] north [expr {$height - [$box yMax]}] \
      west [$box xMin] east [expr {$width - [$box xMax]}]]
    dict incr edges [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  }
  if { [dict size $edges] != 1 } {
    utl::error FLW 130 "[$sram getName] has signal pins on several edges: $edges"
  }
  return [lindex [dict keys $edges] 0]
}

# Slots as {unit ram x0 y0 x1 y1 facing}, in database units, and the lane
#
# stacked: each table's two macros face one channel; the upper table
#   south-west, the lower table south-east, the track table north-west and
#   the calendar north-east, all upright.
# rows: the released arrangement in B's outline, the lower table along the
#   north edge, the upper and track tables in a pair along the south edge
#   with the pin channel between them, and the calendar turned beside them.
# Both leave the lane along the east edge, and an ingress strip along the
# south edge where B_INGRESS_STRIP is set.
proc b_plan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set site [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set row_h [$site getHeight]
  set sram [[ord::get_db] findMaster $::env(SRAM_NAME)]
  set w [$sram getWidth]
  set h [$sram getHeight]
  set halo [b_um [lindex $::env(MACRO_PLACE_HALO) 0]]

  set lane_x0 [expr {$x1 - [b_snap_up [b_um $::env(B_LANE_WIDTH)] $site_w]}]
  set east [expr {$x0 + [b_snap_down [expr {$lane_x0 - $halo - $x0}] $site_w]}]
  set south [expr {$y0 + [b_snap_up [b_um $::env(B_INGRESS_STRIP)] $row_h]}]

  switch $::env(B_ARRANGEMENT) {
    stacked {
      set channel [b_um $::env(B_TABLE_CHANNEL)]
      set east_x [expr {$x0 + [b_snap_down [expr {$east - $w - $x0}] $site_w]}]
      set upper_y [expr {$y0 + [b_snap_up [expr {$south + $h + $channel - $y0}] $row_h]}]
      set north_y [expr {$y1 - $h}]
      set track_y [expr {$y0 + [b_snap_down [expr {$north_y - $channel - $h - $y0}] $row_h]}]
      set places [list \
        u_upper_table u_ram_lo $x0 $south north \
        u_upper_table u_ram_hi $x0 $upper_y south \
        u_lower_table u_ram_lo $east_x $south north \
        u_lower_table u_ram_hi $east_x $upper_y south \
        u_track_table u_ram_lo $x0 $track_y north \
        u_track_table u_ram_hi $x0 $north_y south \
        u_calendar u_ram $east_x $north_y south]
    }
    rows {
      set table_x [expr {$x0 + [b_snap_up [b_um $::env(B_TABLE_WEST_OFFSET)] $site_w]}]
      set pair_step [b_snap_up [expr {$w + $halo}] $site_w]
      set upper_step [b_snap_up [expr {$w + [b_um $::env(PIN_CHANNEL)]}] $site_w]
      set upper_y [expr {$y0 + [b_snap_up [expr {$south + $h + [b_um $::env(PIN_CHANNEL)] - $y0}] $row_h]}]
      set calendar_x [expr {$x0 + [b_snap_down [expr {$east - $h - $x0}] $site_w]}]
      set places [list \
        u_lower_table u_ram_lo $x0 [expr {$y1 - $h}] south \
        u_lower_table u_ram_hi [expr {$x0 + $pair_step}] [expr {$y1 - $h}] south \
        u_upper_table u_ram_lo $table_x $upper_y north \
        u_upper_table u_ram_hi [expr {$table_x + $upper_step}] $upper_y north \
        u_track_table u_ram_lo $table_x $south north \
        u_track_table u_ram_hi [expr {$table_x + $pair_step}] $south north \
        u_calendar u_ram $calendar_x $south west]
    }
    default {
      utl::error FLW 131 "B_ARRANGEMENT is $::env(B_ARRANGEMENT), not stacked or rows."
    }
  }

  # A slot whose pins face across the macro's long edge in R0 is turned.
  set pin_edge [b_pin_edge $sram]
  set slots {}
  foreach {unit ram x y facing} $places {
    set turned [expr {($pin_edge in {south north}) != ($facing in {south north})}]
    set dx [expr {$turned ? $h : $w}]
    set dy [expr {$turned ? $w : $h}]
    lappend slots [list $unit $ram $x $y [expr {$x + $dx}] [expr {$y + $dy}] $facing]
  }
  return [dict create slots $slots lane [list $lane_x0 $y0 $x1 $y1] pin_edge $pin_edge]
}

# Union of the slot boxes of one unit
proc b_unit_box { plan unit } {
  set boxes {}
  foreach slot [dict get $plan slots] {
    if { [lindex $slot 0] eq $unit } {
      lappend boxes [lrange $slot 2 5]
    }
  }
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

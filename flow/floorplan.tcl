# Floorplan: macros, keep-outs and the raw-line bus

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc um { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $box {expr {$value / double($dbu)}}]
}

proc snap_up { value step } {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

set site_w [um 0.48]
set row_h [um 3.78]
set halo [um [lindex $::env(MACRO_PLACE_HALO) 0]]
set sram [$db findMaster $::env(SRAM_NAME)]
set macro_w [$sram getWidth]
set macro_h [$sram getHeight]

# Macro pin edge
#
# The LEF puts every signal pin of the SRAM on one long edge (Metal2). We find
# that edge in R0 and pick for each macro the orientation that turns it toward
# the logic, rather than trusting a fixed table.
set edges {}
foreach mterm [$sram getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$mterm getBBox]
  set gaps [dict create \
    south [$box yMin] north [expr {$macro_h - [$box yMax]}] \
    west [$box xMin] east [expr {$macro_w - [$box xMax]}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  dict incr edges $nearest
}
if { [dict size $edges] != 1 } {
  utl::error FLW 30 "$::env(SRAM_NAME) has signal pins on several edges: $edges"
}
set pin_edge [lindex [dict keys $edges] 0]
puts "Floorplan: $::env(SRAM_NAME) has its signal pins on the $pin_edge edge in R0"

# Outward direction of an edge after an orientation
proc turn { orient vector } {
  lassign $vector x y
  switch $orient {
    R0   { return [list $x $y] }
    MX   { return [list $x [expr {-$y}]] }
    MY   { return [list [expr {-$x}] $y] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R90  { return [list [expr {-$y}] $x] }
    R270 { return [list $y [expr {-$x}]] }
  }
}
proc facing_orient { pin_edge facing } {
  set edge_vector {south {0 -1} north {0 1} west {-1 0} east {1 0}}
  foreach orient {R0 MX MY R180 R90 R270} {
    if { [turn $orient [dict get $edge_vector $pin_edge]] == [dict get $edge_vector $facing] } {
      return $orient
    }
  }
}

# Macros by query
set slots {
  u_lower_table u_ram_lo   u_lower_table u_ram_hi
  u_upper_table u_ram_lo   u_upper_table u_ram_hi
  u_track_table u_ram_lo   u_track_table u_ram_hi
  u_calendar u_ram
}
set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_NAME) } {
    continue
  }
  set name [$inst getName]
  set found 0
  foreach {unit ram} $slots {
    if { [regexp "^${unit}\[./\]${ram}\[./\]" $name] } {
      dict set macros "$unit $ram" $inst
      set found 1
    }
  }
  if { !$found } {
    utl::error FLW 31 "Macro $name is not one of the floorplan's seven."
  }
}
if { [dict size $macros] != 7 } {
  utl::error FLW 32 "Found [dict size $macros] of the seven macros: [dict keys $macros]"
}

# Positions
#
# Lower table along the north edge from the west corner, pins south. Upper
# and track tables start about 250 um in, pins north, with the pin channel
# between them. The calendar stands in the south-east corner, turned so that
# its long pin edge faces west.
set pair_step [snap_up [expr {$macro_w + $halo}] $site_w]
# The upper table's two macros stand a pin channel apart, so that the wires
# into the track table's channel have a way through between them.
set upper_step [snap_up [expr {$macro_w + [um $::env(PIN_CHANNEL)]}] $site_w]
set table_x [expr {$core_x0 + round($::env(TABLE_WEST_OFFSET) / 0.48) * $site_w}]
set upper_y [expr {$core_y0 + [snap_up [expr {$macro_h + [um $::env(PIN_CHANNEL)]}] $row_h]}]
set lower_y [expr {$core_y1 - $macro_h}]

set placement [list \
  {u_lower_table u_ram_lo} $core_x0 $lower_y south \
  {u_lower_table u_ram_hi} [expr {$core_x0 + $pair_step}] $lower_y south \
  {u_upper_table u_ram_lo} $table_x $upper_y north \
  {u_upper_table u_ram_hi} [expr {$table_x + $upper_step}] $upper_y north \
  {u_track_table u_ram_lo} $table_x $core_y0 north \
  {u_track_table u_ram_hi} [expr {$table_x + $pair_step}] $core_y0 north \
  {u_calendar u_ram} [expr {$core_x1 - $macro_h}] $core_y0 west]

foreach {slot x y facing} $placement {
  set inst [dict get $macros $slot]
  set orient [facing_orient $pin_edge $facing]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Floorplan: %-34s %-4s at (%.3f, %.3f), pins face %s" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $facing]
  if { [$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1 } {
    utl::error FLW 33 "[$inst getName] does not fit in the core."
  }
}

set boxes {}
dict for {slot inst} $macros {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach a $boxes {
  foreach b $boxes {
    if { $a eq $b } {
      continue
    }
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if { max($x_gap, $y_gap) < $halo } {
      utl::error FLW 34 "Macros at [microns $a] and [microns $b] are closer than their halo."
    }
  }
}

# Rows under the macros
#
# The tap stage cuts rows only where no cell is placed yet, and the read
# registers below are fixed first, so every row that held one kept its
# full length and its follow-pin rails ran through the macros. The rows are
# cut here, before any register is placed.
cut_rows

# Halos
set keepouts {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set ring [list [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
    [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
  create_blockage -region [microns $ring]
  lappend keepouts $ring
}

# Read registers
#
# Each SRAM read is registered right in front of its pin, just beyond the
# halo, and the register is fixed there. The registers are the flops whose D
# pin a macro output drives. They stand in a strip of two rows (two columns
# for the turned calendar), which the rest of the logic keeps off.
proc snap_down { value step } {
  return [expr {int(floor(double($value) / $step)) * $step}]
}
proc row_orient { y } {
  foreach row [[ord::get_db_block] getRows] {
    if { [lindex [$row getOrigin] 1] == $y } {
      return [$row getOrient]
    }
  }
  return R0
}
set strips {}
set fixed_registers 0
foreach {slot x y facing} $placement {
  set inst [dict get $macros $slot]
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if { [[$load getMTerm] getName] eq "D" && [$flop findITerm CLK] ne "NULL" && [$flop getGroup] eq "NULL" } {
        set pin [$iterm getBBox]
        lappend registers [list $flop [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      }
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  set box [$inst getBBox]
  set flop_w [snap_up [expr {[[[lindex $registers 0 0] getMaster] getWidth] + $site_w}] $site_w]
  switch $facing {
    north {
      set y0 [expr {$core_y0 + [snap_up [expr {[$box yMax] + $halo - $core_y0}] $row_h]}]
      set strip [list [$box xMin] $y0 [$box xMax] [expr {$y0 + 2 * $row_h}]]
      set lanes [list $y0 [expr {$y0 + $row_h}]]
    }
    south {
      set y1 [expr {$core_y0 + [snap_down [expr {[$box yMin] - $halo - $core_y0}] $row_h]}]
      set strip [list [$box xMin] [expr {$y1 - 2 * $row_h}] [$box xMax] $y1]
      set lanes [list [expr {$y1 - $row_h}] [expr {$y1 - 2 * $row_h}]]
    }
    west {
      set x1 [expr {$core_x0 + [snap_down [expr {[$box xMin] - $halo - $core_x0}] $site_w]}]
      set strip [list [expr {$x1 - 2 * $flop_w}] [$box yMin] $x1 [$box yMax]]
      set lanes [list [expr {$x1 - $flop_w}] [expr {$x1 - 2 * $flop_w}]]
    }
  }

  # Each register takes the free place nearest its pin, in the lane next to
  # the macro first.
  set taken {}
  foreach register [lsort -integer -index [expr {$facing eq "west" ? 2 : 1}] $registers] {
    lassign $register flop pin_x pin_y
    set placed 0
    for { set shift 0 } { !$placed && $shift < 20 } { incr shift } {
      foreach lane $lanes {
        foreach sign {1 -1} {
          if { $facing eq "west" } {
            set fx $lane
            set fy [expr {$core_y0 + [snap_down [expr {$pin_y - $core_y0}] $row_h] + $sign * $shift * $row_h}]
            set spot [list $fx $fy [expr {$fx + $flop_w}] [expr {$fy + $row_h}]]
          } else {
            set fx [expr {$core_x0 + [snap_down [expr {$pin_x - $flop_w / 2 - $core_x0}] $site_w] + $sign * $shift * $flop_w}]
            set fy $lane
            set spot [list $fx $fy [expr {$fx + $flop_w}] [expr {$fy + $row_h}]]
          }
          lassign $spot sx0 sy0 sx1 sy1
          lassign $strip tx0 ty0 tx1 ty1
          if { $sx0 < $tx0 || $sy0 < $ty0 || $sx1 > $tx1 || $sy1 > $ty1 || $spot in $taken } {
            continue
          }
          set clash 0
          foreach other $taken {
            lassign $other ox0 oy0 ox1 oy1
            if { $sx0 < $ox1 && $ox0 < $sx1 && $sy0 < $oy1 && $oy0 < $sy1 } {
              set clash 1
              break
            }
          }
          if { !$clash } {
            lappend taken $spot
            $flop setOrient [row_orient $fy]
            $flop setLocation $fx $fy
            $flop setPlacementStatus FIRM
            set placed 1
            incr fixed_registers
            break
          }
        }
        if { $placed } {
          break
        }
      }
    }
    if { !$placed } {
      utl::error FLW 37 "No room for read register [$flop getName] of [$inst getName]."
    }
  }
  lappend keepouts $strip
  dict set strips $slot $strip
  puts [format "Floorplan: %d read registers of %s fixed at its pins" [llength $registers] [$inst getName]]
}

# Channels between macros
#
# A gap under 100 um between facing macros is a channel. Its soft blockage
# starts above the read registers of the macro below, if it has any.
set track_lo [[dict get $macros {u_track_table u_ram_lo}] getBBox]
set track_hi [[dict get $macros {u_track_table u_ram_hi}] getBBox]
set upper_lo [[dict get $macros {u_upper_table u_ram_lo}] getBBox]
set upper_hi [[dict get $macros {u_upper_table u_ram_hi}] getBBox]
set calendar [[dict get $macros {u_calendar u_ram}] getBBox]
set channel_y0 [$track_lo yMax]
foreach ram {u_ram_lo u_ram_hi} {
  if { [dict exists $strips "u_track_table $ram"] } {
    set channel_y0 [expr {max($channel_y0, [lindex [dict get $strips "u_track_table $ram"] 3])}]
  }
}
set pin_channel [list [$track_lo xMin] $channel_y0 [$track_hi xMax] [$upper_lo yMin]]
set corridor [list [$upper_lo xMax] [$upper_lo yMin] [$upper_hi xMin] [$upper_lo yMax]]
set channel_x1 [$calendar xMin]
if { [dict exists $strips {u_calendar u_ram}] } {
  set channel_x1 [lindex [dict get $strips {u_calendar u_ram}] 0]
}
set east_channel [list [expr {max([$track_hi xMax], [$upper_hi xMax])}] [$track_hi yMin] $channel_x1 [$upper_hi yMax]]
foreach channel [list $pin_channel $corridor $east_channel] {
  lassign $channel x0 y0 x1 y1
  if { min($x1 - $x0, $y1 - $y0) < [um 100] } {
    create_blockage -region [microns $channel] -soft
    lappend keepouts $channel
  }
}

# Raw-line bus
#
# Stage 1 is found by its D pin on a raw_in net and stage 2 by its Q pin on a
# raw_out net (through a buffer or two), so the names inside u_raw_pipe don't
# matter. Each stage gets a fence beside its pins, and the lane between the
# fences is kept free of logic, so that the match core stays off it.
proc port_behind { net input depth } {
  if { $net eq "NULL" } {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  if { $depth == 0 } {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![string match sg13g2_buf* [$master getName]] } {
      continue
    }
    set other [expr {[$iterm getIoType] eq "INPUT" ? "X" : "A"}]
    if { $input && [$iterm getIoType] eq "OUTPUT" || !$input && [$iterm getIoType] eq "INPUT" } {
      set result [port_behind [[$inst findITerm $other] getNet] $input [expr {$depth - 1}]]
      if { $result ne "" } {
        return $result
      }
    }
  }
  return ""
}

set stage1 {}
set stage2 {}
set stage1_area 0
set stage2_area 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_raw_pipe[./]} [$inst getName]] || [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if { [string match raw_in* [port_behind [[$inst findITerm D] getNet] 1 2]] } {
    lappend stage1 $inst
    incr stage1_area $area
  } elseif { [string match raw_out* [port_behind [[$inst findITerm Q] getNet] 0 2]] } {
    lappend stage2 $inst
    incr stage2_area $area
  } else {
    utl::warn FLW 35 "[$inst getName] in u_raw_pipe is neither stage 1 nor stage 2."
  }
}
puts "Floorplan: raw-line bus stage 1 [llength $stage1] flops, stage 2 [llength $stage2] flops"

set pin_y0 {}
set pin_y1 {}
foreach bterm [$block getBTerms] {
  if { ![string match raw_* [$bterm getName]] } {
    continue
  }
  set box [$bterm getBBox]
  lappend pin_y0 [$box yMin]
  lappend pin_y1 [$box yMax]
}
set lane_y0 [expr {[tcl::mathfunc::min {*}$pin_y0] - [um 4]}]
set lane_y1 [expr {[tcl::mathfunc::max {*}$pin_y1] + [um 4]}]
set lane_h [expr {$lane_y1 - $lane_y0}]

# A fence starts 20 um in from the core edge, leaving room for the port
# buffers, and is sized for 65% density.
proc stage_fence { name insts x0 y0 x1 y1 } {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
set fence_w [snap_up [expr {max($stage1_area, $stage2_area) / 0.65 / $lane_h}] $site_w]
set inset [um 20]
set west_fence [list [expr {$core_x0 + $inset}] $lane_y0 [expr {$core_x0 + $inset + $fence_w}] $lane_y1]
set east_fence [list [expr {$core_x1 - $inset - $fence_w}] $lane_y0 [expr {$core_x1 - $inset}] $lane_y1]
if { [llength $stage1] > 0 } {
  stage_fence raw_stage1 $stage1 {*}$west_fence
}
if { [llength $stage2] > 0 } {
  stage_fence raw_stage2 $stage2 {*}$east_fence
}
set reach [expr {([lindex $west_fence 2] - [[$block getDieArea] xMin]) / double($dbu)}]
if { $reach > $::env(RAW_STAGE_REACH) } {
  utl::error FLW 36 "The raw-line bus fences reach [format %.1f $reach] um from the pins."
}
set lane [list [lindex $west_fence 2] $lane_y0 [lindex $east_fence 0] $lane_y1]
create_blockage -region [microns $lane] -soft
lappend keepouts $lane $west_fence $east_fence
puts [format "Floorplan: bus lane y %.2f to %.2f um, fences %.2f um wide" \
  [expr {$lane_y0 / double($dbu)}] [expr {$lane_y1 / double($dbu)}] [expr {$fence_w / double($dbu)}]]

# Region for the logic
#
# The global placer keeps the cells of a region inside its boxes, but it
# takes no notice of blockages. So the cells from synthesis join one region
# made of the core less the halos, channels, bus lane and fences, and are
# placed clear of them from the start. The detailed placer honours the hard
# halos, and buffers that later steps add may still use the soft areas.
proc subtract_boxes { outer holes } {
  lassign $outer ox0 oy0 ox1 oy1
  set ys [list $oy0 $oy1]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend ys [expr {min(max($y0, $oy0), $oy1)}] [expr {min(max($y1, $oy0), $oy1)}]
  }
  set ys [lsort -integer -unique $ys]
  set boxes {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if { $hy0 < $y1 && $hy1 > $y0 } {
        lappend cuts [list [expr {max($hx0, $ox0)}] [expr {min($hx1, $ox1)}]]
      }
    }
    set x $ox0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if { $cx0 > $x } {
        lappend boxes [list $x $y0 $cx0 $y1]
      }
      set x [expr {max($x, $cx1)}]
    }
    if { $x < $ox1 } {
      lappend boxes [list $x $y0 $ox1 $y1]
    }
  }
  # Join boxes that stack with equal sides
  set joined {}
  foreach box [lsort -integer -index 1 $boxes] {
    set merged 0
    for { set i 0 } { $i < [llength $joined] } { incr i } {
      lassign [lindex $joined $i] jx0 jy0 jx1 jy1
      lassign $box bx0 by0 bx1 by1
      if { $jx0 == $bx0 && $jx1 == $bx1 && $jy1 == $by0 } {
        lset joined $i [list $jx0 $jy0 $jx1 $by1]
        set merged 1
        break
      }
    }
    if { !$merged } {
      lappend joined $box
    }
  }
  return $joined
}

# Port buffers go in here, not at global placement, so that they join the
# region like the rest. buffer_ports passes over inputs under case analysis
# (scan_mode), which get theirs by hand. The repairs strip buffers that they
# find of no use for timing, port buffers too, so each net between a port
# and its buffer is kept as it stands. The scan ports follow at stitching.
buffer_ports
foreach port [get_ports -quiet scan_mode] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer
}
set kept_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_in* [$bterm getName]]
       || [string match scan_out* [$bterm getName]] || [$bterm getName] in {clk axi_clk} } {
    continue
  }
  $net setDoNotTouch 1
  incr kept_ports
}
puts "Floorplan: $kept_ports port nets kept with their buffers"

set logic_boxes [subtract_boxes [list $core_x0 $core_y0 $core_x1 $core_y1] $keepouts]
set region [odb::dbRegion_create $block core_logic]
$region setRegionType INCLUSIVE
foreach box $logic_boxes {
  odb::dbBox_create $region {*}$box
}
set group [odb::dbGroup_create $region core_logic]
set members 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] eq "FIRM" } {
    continue
  }
  $group addInst $inst
  incr members
}
puts "Floorplan: region core_logic of [llength $logic_boxes] boxes holds $members cells"

# Floorplan of derivative B: macros, keep-outs and the raw-line bus lane

source [file join [file dirname [info script]] floorplan_b_slots.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]
set halo [b_um [lindex $::env(MACRO_PLACE_HALO) 0]]
set sram [$db findMaster $::env(SRAM_NAME)]

proc microns { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $box {expr {$value / double($dbu)}}]
}

set plan [b_plan]
set pin_edge [dict get $plan pin_edge]
puts "Floorplan: arrangement $::env(B_ARRANGEMENT), $::env(SRAM_NAME) pins on its $pin_edge edge in R0"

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
set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_NAME) } {
    continue
  }
  set found 0
  foreach slot [dict get $plan slots] {
    lassign $slot unit ram
    if { [regexp "^${unit}\[./\]${ram}\[./\]" [$inst getName]] } {
      dict set macros "$unit $ram" $inst
      set found 1
    }
  }
  if { !$found } {
    utl::error FLW 121 "Macro [$inst getName] has no slot in the floorplan."
  }
}
if { [dict size $macros] != [llength [dict get $plan slots]] } {
  utl::error FLW 122 "Found [dict size $macros] of the [llength [dict get $plan slots]] macros: [dict keys $macros]"
}

# Placement
#
# An orientation's origin is the lower-left corner of the turned box, so
# the slot's corner is the location.
set boxes {}
foreach slot [dict get $plan slots] {
  lassign $slot unit ram x0 y0 x1 y1 facing
  set inst [dict get $macros "$unit $ram"]
  set orient [facing_orient $pin_edge $facing]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { [$box xMin] != $x0 || [$box yMin] != $y0 || [$box xMax] != $x1 || [$box yMax] != $y1 } {
    utl::error FLW 123 "[$inst getName] lands at [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]], not in its slot."
  }
  if { $x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 } {
    utl::error FLW 124 "[$inst getName] does not fit in the core."
  }
  if { $x1 + $halo > [lindex [dict get $plan lane] 0] } {
    utl::error FLW 125 "[$inst getName] reaches into the bus lane."
  }
  puts [format "Floorplan: %-34s %-4s at (%.3f, %.3f), pins face %s" [$inst getName] $orient \
    {*}[microns [list $x0 $y0]] $facing]
  lappend boxes [list $x0 $y0 $x1 $y1]
}
foreach a $boxes {
  foreach b $boxes {
    if { $a eq $b } {
      continue
    }
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if { max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1) < $halo } {
      utl::error FLW 126 "Macros at [microns $a] and [microns $b] are closer than their halo."
    }
  }
}

# Rows under the macros are cut before any register is placed, so that no
# follow-pin rail runs through a macro.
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
# halo, in a strip of two rows (two columns for a turned macro) that the
# rest of the logic keeps off.
proc row_orient { y } {
  foreach row [[ord::get_db_block] getRows] {
    if { [lindex [$row getOrigin] 1] == $y } {
      return [$row getOrient]
    }
  }
  return R0
}
set strips [dict create]
foreach slot [dict get $plan slots] {
  lassign $slot unit ram bx0 by0 bx1 by1 facing
  set inst [dict get $macros "$unit $ram"]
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
  set flop_w [b_snap_up [expr {[[[lindex $registers 0 0] getMaster] getWidth] + $site_w}] $site_w]
  switch $facing {
    north {
      set y0 [expr {$core_y0 + [b_snap_up [expr {$by1 + $halo - $core_y0}] $row_h]}]
      set strip [list $bx0 $y0 $bx1 [expr {$y0 + 2 * $row_h}]]
      set lanes [list $y0 [expr {$y0 + $row_h}]]
    }
    south {
      set y1 [expr {$core_y0 + [b_snap_down [expr {$by0 - $halo - $core_y0}] $row_h]}]
      set strip [list $bx0 [expr {$y1 - 2 * $row_h}] $bx1 $y1]
      set lanes [list [expr {$y1 - $row_h}] [expr {$y1 - 2 * $row_h}]]
    }
    west {
      set x1 [expr {$core_x0 + [b_snap_down [expr {$bx0 - $halo - $core_x0}] $site_w]}]
      set strip [list [expr {$x1 - 2 * $flop_w}] $by0 $x1 $by1]
      set lanes [list [expr {$x1 - $flop_w}] [expr {$x1 - 2 * $flop_w}]]
    }
    default {
      utl::error FLW 127 "No read-register strip for pins facing $facing."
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
            set fy [expr {$core_y0 + [b_snap_down [expr {$pin_y - $core_y0}] $row_h] + $sign * $shift * $row_h}]
          } else {
            set fx [expr {$core_x0 + [b_snap_down [expr {$pin_x - $flop_w / 2 - $core_x0}] $site_w] + $sign * $shift * $flop_w}]
            set fy $lane
          }
          set spot [list $fx $fy [expr {$fx + $flop_w}] [expr {$fy + $row_h}]]
          lassign $spot sx0 sy0 sx1 sy1
          lassign $strip tx0 ty0 tx1 ty1
          if { $sx0 < $tx0 || $sy0 < $ty0 || $sx1 > $tx1 || $sy1 > $ty1 } {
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
            break
          }
        }
        if { $placed } {
          break
        }
      }
    }
    if { !$placed } {
      utl::error FLW 128 "No room for read register [$flop getName] of [$inst getName]."
    }
  }
  lappend keepouts $strip
  dict set strips "$unit $ram" $strip
  puts [format "Floorplan: %d read registers of %s fixed at its pins" [llength $registers] [$inst getName]]
}

# Channels
#
# Where two macros face each other across less than 100 um, the room
# between their boxes (read-register strips included) is a channel, and
# gets a soft blockage over the span that they share. A gap no wider than
# two halos is covered by the halos already.
proc reach_box { slot strips } {
  lassign $slot unit ram x0 y0 x1 y1
  if { [dict exists $strips "$unit $ram"] } {
    lassign [dict get $strips "$unit $ram"] sx0 sy0 sx1 sy1
    return [list [expr {min($x0, $sx0)}] [expr {min($y0, $sy0)}] [expr {max($x1, $sx1)}] [expr {max($y1, $sy1)}]]
  }
  return [list $x0 $y0 $x1 $y1]
}
set slots [dict get $plan slots]
set channels 0
for { set i 0 } { $i < [llength $slots] } { incr i } {
  for { set j [expr {$i + 1}] } { $j < [llength $slots] } { incr j } {
    lassign [lrange [lindex $slots $i] 2 5] mx0 my0 mx1 my1
    lassign [lrange [lindex $slots $j] 2 5] nx0 ny0 nx1 ny1
    lassign [reach_box [lindex $slots $i] $strips] ax0 ay0 ax1 ay1
    lassign [reach_box [lindex $slots $j] $strips] bx0 by0 bx1 by1
    set channel {}
    if { min($ax1, $bx1) > max($ax0, $bx0) } {
      set gap_y0 [expr {min($ay1, $by1)}]
      set gap_y1 [expr {max($ay0, $by0)}]
      set apart [expr {max($ny0 - $my1, $my0 - $ny1)}]
      if { $gap_y1 > $gap_y0 && $apart > 2 * $halo && $apart < [b_um 100] } {
        set channel [list [expr {max($ax0, $bx0)}] $gap_y0 [expr {min($ax1, $bx1)}] $gap_y1]
      }
    } elseif { min($ay1, $by1) > max($ay0, $by0) } {
      set gap_x0 [expr {min($ax1, $bx1)}]
      set gap_x1 [expr {max($ax0, $bx0)}]
      set apart [expr {max($nx0 - $mx1, $mx0 - $nx1)}]
      if { $gap_x1 > $gap_x0 && $apart > 2 * $halo && $apart < [b_um 100] } {
        set channel [list $gap_x0 [expr {max($ay0, $by0)}] $gap_x1 [expr {min($ay1, $by1)}]]
      }
    }
    if { $channel ne "" } {
      create_blockage -region [microns $channel] -soft
      lappend keepouts $channel
      incr channels
      puts [format "Floorplan: channel %s between %s and %s" [microns $channel] \
        [lrange [lindex $slots $i] 0 1] [lrange [lindex $slots $j] 0 1]]
    }
  }
}

# Raw-line bus
#
# Stage 1 is found by its D pin on a raw_in net and stage 2 by its Q pin on a
# raw_out net (through a buffer or two). Each stage gets a fence in the lane
# beside its pins, and the lane between the fences is left out of the logic
# region. Unlike the released lane it has no soft blockage: along the core
# edge it has logic on one side only, and spares must be free to stand in
# it to keep its repeaters within reach.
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
    if { ![string match sg13g2_buf* [[$inst getMaster] getName]] } {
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
    utl::warn FLW 129 "[$inst getName] in u_raw_pipe is neither stage 1 nor stage 2."
  }
}
puts "Floorplan: raw-line bus stage 1 [llength $stage1] flops, stage 2 [llength $stage2] flops"

# A fence starts 20 um in from the core edge, leaving room for the port
# buffers, spans the lane less 4 um a side, and is sized for 65% density.
proc stage_fence { name insts box } {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
lassign [dict get $plan lane] lane_x0 lane_y0 lane_x1 lane_y1
set fence_x0 [expr {$lane_x0 + [b_snap_up [b_um 4] $site_w]}]
set fence_x1 [expr {$lane_x1 - [b_snap_up [b_um 4] $site_w]}]
set fence_h [b_snap_up [expr {max($stage1_area, $stage2_area) / 0.65 / ($fence_x1 - $fence_x0)}] $row_h]
set inset [b_snap_up [b_um 20] $row_h]
set south_fence [list $fence_x0 [expr {$core_y0 + $inset}] $fence_x1 [expr {$core_y0 + $inset + $fence_h}]]
set north_fence [list $fence_x0 [expr {$core_y1 - $inset - $fence_h}] $fence_x1 [expr {$core_y1 - $inset}]]
if { [llength $stage1] > 0 } {
  stage_fence raw_stage1 $stage1 $south_fence
}
if { [llength $stage2] > 0 } {
  stage_fence raw_stage2 $stage2 $north_fence
}
set die [$block getDieArea]
set reach [expr {max([lindex $south_fence 3] - [$die yMin], [$die yMax] - [lindex $north_fence 1]) / double($dbu)}]
if { $reach > $::env(RAW_STAGE_REACH) } {
  utl::error FLW 120 "The raw-line bus fences reach [format %.1f $reach] um from the pins."
}
set lane [list $lane_x0 [lindex $south_fence 3] $lane_x1 [lindex $north_fence 1]]
lappend keepouts $lane $south_fence $north_fence
puts [format "Floorplan: bus lane x %.2f to %.2f um, fences %.2f um tall, %d channels" \
  {*}[microns [list $lane_x0 $lane_x1 $fence_h]] $channels]

# Region for the logic
#
# The global placer keeps the cells of a region inside its boxes but takes
# no notice of blockages, so the cells from synthesis join one region made
# of the core less the keep-outs.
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

# Port buffers go in here so that they join the region like the rest.
# buffer_ports passes over inputs under case analysis (scan_mode), which get
# theirs by hand, and each net between a port and its buffer is kept, since
# the repairs strip buffers that they find of no use for timing.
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

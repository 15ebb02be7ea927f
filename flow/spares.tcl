# Spare cells for metal-only fixes, after scan stitching and before tie sharing

# The flow sources its hooks inside a procedure, so the state that the
# procedures below share is declared global.
global layouts layout_w layout_h layout_extra row_h site_w grid_x0 row_ys free groups keepouts

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1

# Every logic cell must lie within 150 um of a spare of each kind in the
# final layout. The lattice aims at 120 um from a group's centre, which
# leaves room for the half-width of a group and for legalization.
set spare_reach [expr {round(120.0 * $dbu)}]
# The specification's ceiling of 3% holds for the final layout's logic
# cells, which the repairs and the clock tree raise by about 7% after this
# point (50,260 to 53,635 in the released layout), so the guard here is 3.2%.
set spare_limit_share 0.032
set half [expr {$spare_reach / 2}]

# Group contents
#
# A group takes two rows of 40 sites, or one row of 80 where a single free
# row is all there is (beside the read registers of the track table).
set spare_rows {
  {sg13g2_dfrbp_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_inv_1}
  {sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2}
}
set layouts [list $spare_rows [list [concat {*}$spare_rows]]]
set layout_w {}
foreach layout $layouts {
  set layout_width 0
  foreach line $layout {
    set width 0
    foreach name $line {
      set master [$db findMaster $name]
      if { $master eq "NULL" } {
        utl::error FLW 60 "Spares: $name is not in the library."
      }
      incr width [$master getWidth]
    }
    set layout_width [expr {max($layout_width, $width)}]
  }
  lappend layout_w $layout_width
}
set group_cells [llength [concat {*}$spare_rows]]

# Keep-outs
#
# Spares stay off the macros and their halos, the channels, the bus lane,
# the raw-line bus fences and the fixed read registers. Every blockage,
# macro and region other than core_logic is found in the database. The
# floorplan draws each halo as a hard blockage around its macro.
set keepouts {}
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { ![$blockage isSoft] } {
    lappend halos [lindex $keepouts end]
  }
}
set blockages [llength $keepouts]
set macros 0
set fixed_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    set ringed 0
    foreach halo $halos {
      lassign $halo x0 y0 x1 y1
      if { $x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax] } {
        set ringed 1
      }
    }
    if { !$ringed } {
      utl::error FLW 65 "Spares: macro [$inst getName] has no halo blockage."
    }
    incr macros
  } elseif { [$inst isFixed] } {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr fixed_cells
  }
}
set fences 0
foreach region [$block getRegions] {
  if { [$region getName] eq "core_logic" } {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr fences
  }
}
puts "Spares: keep-outs of $blockages blockages, $macros macros with halo, $fences fence boxes, $fixed_cells fixed cells"

# Free room by row
#
# Each row keeps the x intervals that no keep-out or group covers. A group
# takes the same interval on each of its rows.
proc cut_intervals { intervals x0 x1 } {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if { $x1 <= $a || $x0 >= $b } {
      lappend result $interval
      continue
    }
    if { $x0 > $a } {
      lappend result [list $a $x0]
    }
    if { $x1 < $b } {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

set free [dict create]
set row_orient [dict create]
set row_h 0
set site_w 0
set grid_x0 $core_x1
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_h [$box dy]
  set site_w [[$row getSite] getWidth]
  set grid_x0 [expr {min($grid_x0, [$box xMin])}]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set layout_h [lmap layout $layouts {expr {[llength $layout] * $row_h}}]

# Spread of a group's kinds
#
# The reach counts from a logic cell to the nearest free spare of each kind,
# not to a group's centre. For each layout, the spread is the Manhattan
# distance from the group's centre to the farthest of its kinds (each kind
# at its nearest cell). The steps below aim at the reach from a centre, with
# room for the spread of the two-row group; a one-row group, whose kinds lie
# up to 18.0 um from its centre against 10.5 um, counts the difference as
# distance, so that its farthest kind stays as near as a two-row group's.
set layout_spread {}
foreach layout $layouts width $layout_w height $layout_h {
  set nearest [dict create]
  for { set line 0 } { $line < [llength $layout] } { incr line } {
    set cell_x 0
    foreach name [lindex $layout $line] {
      set cell_w [[$db findMaster $name] getWidth]
      set offset [expr {abs($cell_x + $cell_w / 2 - $width / 2) + abs($line * $row_h + $row_h / 2 - $height / 2)}]
      if { ![dict exists $nearest $name] || $offset < [dict get $nearest $name] } {
        dict set nearest $name $offset
      }
      incr cell_x $cell_w
    }
  }
  lappend layout_spread [tcl::mathfunc::max {*}[dict values $nearest]]
}
set layout_extra [lmap spread $layout_spread {expr {$spread - [lindex $layout_spread 0]}}]
puts [format "Spares: spread of the kinds from a group's centre %s um" \
  [join [lmap spread $layout_spread {format %.1f [expr {$spread / double($dbu)}]}] " and "]]
foreach y [dict keys $free] {
  set intervals [lsort -integer -index 0 [dict get $free $y]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { $y0 < $y + $row_h && $y1 > $y } {
      set intervals [cut_intervals $intervals $x0 $x1]
    }
  }
  dict set free $y $intervals
}
set row_ys [lsort -integer [dict keys $free]]

proc common_intervals { a b } {
  set result {}
  foreach first $a {
    foreach second $b {
      set x0 [expr {max([lindex $first 0], [lindex $second 0])}]
      set x1 [expr {min([lindex $first 1], [lindex $second 1])}]
      if { $x1 > $x0 } {
        lappend result [list $x0 $x1]
      }
    }
  }
  return $result
}

# Nearest free place for a group centred on (cx, cy), within a radius
proc free_spot { cx cy radius layout } {
  set width [lindex $::layout_w $layout]
  set height [lindex $::layout_h $layout]
  set best ""
  set best_distance 0
  foreach y $::row_ys {
    set dy [expr {abs($y + $height / 2 - $cy)}]
    if { $dy > $radius } {
      continue
    }
    set intervals [dict get $::free $y]
    for { set line 1 } { $line < [llength [lindex $::layouts $layout]] } { incr line } {
      set upper [expr {$y + $line * $::row_h}]
      if { ![dict exists $::free $upper] } {
        set intervals {}
        break
      }
      set intervals [common_intervals $intervals [dict get $::free $upper]]
    }
    foreach interval $intervals {
      lassign $interval a b
      set lowest [expr {$::grid_x0 + (($a - $::grid_x0 + $::site_w - 1) / $::site_w) * $::site_w}]
      set highest [expr {$::grid_x0 + (($b - $width - $::grid_x0) / $::site_w) * $::site_w}]
      if { $highest < $lowest } {
        continue
      }
      set x [expr {$::grid_x0 + (($cx - $width / 2 - $::grid_x0) / $::site_w) * $::site_w}]
      set x [expr {min(max($x, $lowest), $highest)}]
      set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
      if { $distance <= $radius && ($best eq "" || $distance < $best_distance) } {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

set groups {}
proc place_group { x y origin layout } {
  for { set line 0 } { $line < [llength [lindex $::layouts $layout]] } { incr line } {
    set row_y [expr {$y + $line * $::row_h}]
    dict set ::free $row_y [cut_intervals [dict get $::free $row_y] $x [expr {$x + [lindex $::layout_w $layout]}]]
  }
  lappend ::groups [list $x $y $origin $layout]
}
proc add_group { cx cy radius origin } {
  set spot [free_spot $cx $cy $radius 0]
  if { $spot eq "" } {
    return 0
  }
  place_group {*}$spot $origin 0
  return 1
}

proc group_centre { group } {
  lassign $group x y origin layout
  return [list [expr {$x + [lindex $::layout_w $layout] / 2}] [expr {$y + [lindex $::layout_h $layout] / 2}]]
}

# Distance from a point to a group's centre, with the group's extra spread
proc group_distance { group x y } {
  lassign [group_centre $group] gx gy
  return [expr {abs($gx - $x) + abs($gy - $y) + [lindex $::layout_extra [lindex $group 3]]}]
}

# Staggered lattice
#
# The points lie on a grid of one reach from the core's lower left corner,
# every other one taken (where the two indexes add up to an even number), so
# that no point of the core lies farther than the reach from one of them
# (Manhattan). The points left out are the holes of the lattice. Points
# beyond the core edge by up to half the reach are drawn in to it. A point
# on a keep-out takes the nearest free place within half the reach, or is
# dropped.
set group_w [lindex $layout_w 0]
set group_h [lindex $layout_h 0]
set lattice {}
set holes {}
for { set j 0 } { $core_y0 + $j * $spare_reach <= $core_y1 + $half } { incr j } {
  set y [expr {min(max($core_y0 + $j * $spare_reach, $core_y0 + $group_h / 2), $core_y1 - $group_h / 2)}]
  for { set i 0 } { $core_x0 + $i * $spare_reach <= $core_x1 + $half } { incr i } {
    set x [expr {min(max($core_x0 + $i * $spare_reach, $core_x0 + $group_w / 2), $core_x1 - $group_w / 2)}]
    if { ($i + $j) % 2 == 0 } {
      lappend lattice [list $x $y]
    } else {
      lappend holes [list $x $y]
    }
  }
}
set lattice_groups 0
foreach point $lattice {
  incr lattice_groups [add_group {*}$point $half lattice]
}
puts "Spares: $lattice_groups groups on the lattice of [llength $lattice] points"

# Denser over the busiest units
#
# Synthesis names only the registers and clock gates of a unit, so a unit is
# seen by those (its ties, named after their flops, are left out). A hole of
# the lattice, one reach from its neighbours, gets a group of its own where
# at least 50 of them lie within half a reach in x and y.
set dense_units {
  match_core {^(u_window|u_match)[./]}
  fit {^u_fit[./]}
  calendar {^u_calendar[./]}
  register_file {^u_regs[./]}
}
set dense_threshold 50
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  foreach {unit pattern} $dense_units {
    if { [regexp $pattern [$inst getName]] } {
      set box [$inst getBBox]
      dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
set dense_groups [dict create]
foreach {unit pattern} $dense_units {
  if { ![dict exists $unit_cells $unit] } {
    utl::error FLW 61 "Spares: no placed cell matches unit $unit ($pattern)."
  }
  dict set dense_groups $unit 0
}
foreach hole $holes {
  lassign $hole hx hy
  set total 0
  set busiest ""
  set busiest_count 0
  dict for {unit cells} $unit_cells {
    set count 0
    foreach cell $cells {
      lassign $cell x y
      if { abs($x - $hx) <= $half && abs($y - $hy) <= $half } {
        incr count
      }
    }
    incr total $count
    if { $count > $busiest_count } {
      set busiest $unit
      set busiest_count $count
    }
  }
  if { $total >= $dense_threshold && [add_group $hx $hy $half $busiest] } {
    dict incr dense_groups $busiest
  }
}
set dense_total 0
dict for {unit count} $dense_groups {
  puts [format "Spares: %-13s %5d named cells, %2d more groups" $unit [llength [dict get $unit_cells $unit]] $count]
  incr dense_total $count
}

# Coverage of the placed logic
#
# Near the macros, fences and core edge a lattice point may have moved or
# gone. While a logic cell lies beyond the reach, the farthest one gets a
# group within the reach of it: of the free places nearest nine points
# around it, the one that brings the most such cells within the reach, in
# two rows if one is found and else in one. A cell with no free place that
# near is reported and left. Cells that global placement left on a keep-out
# move at legalization and are not counted. The channels and the bus lane
# take buffers of the clock tree and the repairs later on, so points 30 um
# apart over their soft blockages count as logic too.
proc on_keepout { x y } {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}
set logic {}
set logic_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [regexp {^sg13g2_(tie|fill|decap)} [[$inst getMaster] getName]] } {
    continue
  }
  incr logic_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { [$inst isFixed] || ![on_keepout $x $y] } {
    lappend logic [list $x $y [$inst getName]]
  }
}
set left_out [expr {$logic_count - [llength $logic]}]
set step [expr {round(30.0 * $dbu)}]
set channel_points 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  for { set x [expr {[$box xMin] + $step / 2}] } { $x < [$box xMax] } { incr x $step } {
    for { set y [expr {[$box yMin] + $step / 2}] } { $y < [$box yMax] } { incr y $step } {
      lappend logic [list $x $y [format "channel point (%.1f, %.1f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      incr channel_points
    }
  }
}
puts "Spares: $logic_count logic cells, $left_out of them left on a keep-out by global placement, $channel_points channel points"

proc nearest_group { x y } {
  set best -1
  foreach group $::groups {
    set distance [group_distance $group $x $y]
    if { $best < 0 || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

set far {}
foreach cell $logic {
  set distance [nearest_group {*}[lrange $cell 0 1]]
  if { $distance > $spare_reach } {
    lappend far [list {*}$cell $distance]
  }
}
set coverage_groups 0
set uncovered {}
while { [llength $far] > 0 } {
  set far [lsort -integer -decreasing -index 3 $far]
  lassign [lindex $far 0] x y name distance
  set best ""
  set best_score 0
  foreach layout {0 1} {
    foreach dx {0 -1 1} {
      foreach dy {0 -1 1} {
        set spot [free_spot [expr {$x + $dx * $half}] [expr {$y + $dy * $half}] $half $layout]
        if { $spot eq "" } {
          continue
        }
        set candidate [list {*}$spot coverage $layout]
        if { [group_distance $candidate $x $y] > $spare_reach } {
          continue
        }
        set score 0
        foreach cell $far {
          if { [group_distance $candidate {*}[lrange $cell 0 1]] <= $spare_reach } {
            incr score
          }
        }
        if { $score > $best_score } {
          set best [list {*}$spot coverage $layout]
          set best_score $score
        }
      }
    }
    if { $best ne "" } {
      break
    }
  }
  if { $best eq "" } {
    lappend uncovered [list $name $x $y]
    set far [lrange $far 1 end]
    continue
  }
  place_group {*}$best
  incr coverage_groups
  set far [lmap cell $far {
    if { [group_distance $best {*}[lrange $cell 0 1]] <= $spare_reach } {
      continue
    }
    set cell
  }]
}
set farthest 0
foreach cell $logic {
  set farthest [expr {max($farthest, [nearest_group {*}[lrange $cell 0 1]])}]
}
puts [format "Spares: %d groups for coverage, farthest logic cell %.1f um from a group centre, spread counted" \
  $coverage_groups [expr {$farthest / double($dbu)}]]
foreach entry $uncovered {
  lassign $entry name x y
  set distance [nearest_group $x $y]
  if { $distance > $spare_reach } {
    utl::warn FLW 62 [format "Spares: %s is %.1f um from a group, with no free place within the reach" \
      $name [expr {$distance / double($dbu)}]]
  }
}

set spare_count [expr {[llength $groups] * $group_cells}]
set spare_limit [expr {int($spare_limit_share * $logic_count)}]
if { $spare_count > $spare_limit } {
  utl::error FLW 63 [format "Spares: %d spare cells exceed %d, %.1f%% of %d logic cells." \
    $spare_count $spare_limit [expr {100 * $spare_limit_share}] $logic_count]
}

# Cells
#
# Groups are numbered south to north and west to east. Every input goes to
# the group's tie-low, which tie sharing then splits into ties of at most
# eight loads. The gates are listed for dont_touch, which the placement hook
# sets after tie sharing, since a pin of a dont_touch cell cannot be
# reconnected. The flop stays off the list, because the tree builder stops
# at a flop under dont_touch. Its clock pin is tied like the rest.
set tie_master [$db findMaster sg13g2_tielo]
set ::spare_gates {}
set ::spare_cells {}
set index 0
foreach group [lsort -integer -index 1 [lsort -integer -index 0 $groups]] {
  lassign $group x y origin layout
  set spare_layout [lindex $layouts $layout]
  set label [format "g%03d" $index]
  set tie [odb::dbInst_create $block $tie_master "tie_spare_$label"]
  set tie_net [odb::dbNet_create $block "tie_spare_${label}_out"]
  [$tie findITerm L_LO] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set numbers [dict create]
  for { set line 0 } { $line < [llength $spare_layout] } { incr line } {
    set row_y [expr {$y + $line * $row_h}]
    set cell_x $x
    foreach name [lindex $spare_layout $line] {
      regsub {^sg13g2_(.*)_[0-9]+$} $name {\1} kind
      if { $kind eq "dfrbp" } {
        set kind flop
      }
      dict incr numbers $kind
      set number [dict get $numbers $kind]
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master "spare_${label}_${kind}_[expr {$number - 1}]"]
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if { [$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
          $iterm connect $tie_net
        }
      }
      if { $kind ne "flop" } {
        lappend ::spare_gates $inst
      }
      lappend ::spare_cells $inst
      incr cell_x [$master getWidth]
    }
  }
  incr index
}
puts [format "Spares: %d groups (%d lattice, %d dense, %d coverage) of %d cells, %d spares, %.2f%% of %d logic cells" \
  $index $lattice_groups $dense_total $coverage_groups $group_cells $spare_count \
  [expr {100.0 * $spare_count / $logic_count}] $logic_count]

# Reset release and scan enable trees, built by location after global placement

set ::reset_report_procs_only 1
source [file join [file dirname [info script]] reset_report.tcl]
unset ::reset_report_procs_only

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::reset_group_size 8

# Recursive bisection of nodes {x y item} into groups of at most the size.
# Each cut splits the count in proportion to the groups on either side, so
# nearly every group comes out full.
proc reset_bisect { nodes size } {
  set count [llength $nodes]
  if { $count <= $size } {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  set split [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [reset_bisect [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [reset_bisect [lrange $sorted $split end] $size]]
}

proc reset_center { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A centroid that falls on a macro or its halo is moved to the nearest edge,
# so that the legalizer does not carry the buffer across the macro.
proc reset_clear_of_macros { x y macros halo } {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]
    set y0 [expr {$y0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y1 [expr {$y1 + $halo}]
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

set ::reset_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::reset_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::reset_macro_halo [expr {2 * $dbu}]

set ::reset_gate_reach [expr {100 * $dbu}]
set ::reset_masters [lmap cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {[ord::get_db] findMaster $cell}]
set ::reset_tree_buffers {}
set ::reset_tree_nets {}

# New buffer driving the given input pins; returns its own input
proc reset_add_buffer { name x y loads } {
  set block [ord::get_db_block]
  set master [lindex $::reset_masters 0]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  set core [$block getCoreArea]
  set left [expr {int($x - [$master getWidth] / 2.0)}]
  set bottom [expr {int($y - [$master getHeight] / 2.0)}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - [$master getWidth]))}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus PLACED
  lappend ::reset_tree_buffers $buffer
  lappend ::reset_tree_nets $net
  return [$buffer findITerm A]
}

# Levels of buffers from the sinks up, a buffer at each group's centroid,
# and one more beside the driver where the top stands far from it. Returns
# the top buffer's input and the count of levels and buffers.
proc reset_tree_levels { name sinks driver_x driver_y } {
  global reset_group_size reset_macros reset_macro_halo reset_gate_reach
  set nodes {}
  foreach iterm $sinks {
    lappend nodes [list {*}[reset_center [$iterm getBBox]] $iterm]
  }
  set level 0
  set created 0
  while { $level == 0 || [llength $nodes] > 1 } {
    incr level
    set index 0
    set parents {}
    foreach group [reset_bisect $nodes $reset_group_size] {
      set sum_x 0.0
      set sum_y 0.0
      foreach node $group {
        set sum_x [expr {$sum_x + [lindex $node 0]}]
        set sum_y [expr {$sum_y + [lindex $node 1]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      lassign [reset_clear_of_macros $x $y $reset_macros $reset_macro_halo] x y
      set input [reset_add_buffer "${name}_${level}_$index" $x $y [lmap node $group {lindex $node 2}]]
      lappend parents [list $x $y $input]
      incr index
      incr created
    }
    set nodes $parents
  }
  lassign [lindex $nodes 0] top_x top_y top
  if { abs($top_x - $driver_x) + abs($top_y - $driver_y) > $reset_gate_reach } {
    incr level
    set top [reset_add_buffer "${name}_${level}_0" $driver_x $driver_y [list $top]]
    incr created
  }
  return [list $top $level $created]
}

# Tree of buffers in place of a traced net's buffers and inverters. Sinks
# that took the inverted signal get a tree of their own behind one inverter
# beside the driver (the OR gate or the port).
proc reset_build_tree { name tree } {
  set root [dict get $tree root]
  set sinks [dict get $tree sinks]
  set inverted [dict get $tree inverted_sinks]
  set removed [llength [dict get $tree buffers]]

  # Old buffers out. The port buffering keeps a port's net and buffer
  # under dont_touch, which the tree takes over.
  foreach net [dict get $tree nets] {
    $net setDoNotTouch 0
  }
  foreach inst [dict get $tree buffers] {
    $inst setDoNotTouch 0
  }
  foreach iterm [concat $sinks $inverted] {
    $iterm disconnect
  }
  foreach inst [dict get $tree buffers] {
    odb::dbInst_destroy $inst
  }
  foreach net [dict get $tree nets] {
    if { $net ne $root } {
      odb::dbNet_destroy $net
    }
  }

  lassign [reset_center [[dict get $tree gate] getBBox]] driver_x driver_y
  lassign [reset_tree_levels $name $sinks $driver_x $driver_y] top level created
  $top connect $root
  lappend ::reset_tree_nets $root

  if { [llength $inverted] > 0 } {
    lassign [reset_tree_levels ${name}_inverted $inverted $driver_x $driver_y] inverted_top inverted_level extra
    set block [ord::get_db_block]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] "${name}_inverter"]
    set net [odb::dbNet_create $block "${name}_inverted"]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $net
    $inverted_top connect $net
    $inverter setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
    $inverter setPlacementStatus PLACED
    lappend ::reset_tree_buffers $inverter
    lappend ::reset_tree_nets $net
    incr created [expr {$extra + 1}]
    set level [expr {max($level, $inverted_level + 1)}]
  }
  puts [format "Tree %s: %d sinks (%d inverted), %d cells removed, %d placed in %d levels" \
    $name [expr {[llength $sinks] + [llength $inverted]}] [llength $inverted] $removed $created $level]
}

foreach {name synchronizer} $reset_synchronizers {
  reset_build_tree ${name}_reset [reset_tree_of $synchronizer]
}

# Scan enable tree
#
# scan_en reaches every scan flop and clock gate. It is held constant in
# both sign-off modes, so its tree needs only the kit's limits, which the
# repairs met with over 1,600 buffers where about 1,000 serve.
set scan_port [$block findBTerm scan_en]
if { $scan_port eq "NULL" || [$scan_port getNet] eq "NULL" } {
  utl::error FLW 67 "The design has no connected scan_en port."
}

# The repairs drive it partly through inverters, and some logic takes it
# inverted. The port's own buffer goes with the rest, and the tree's top, or
# the buffer beside the port, takes its place.
set scan_tree [reset_trace_net [$scan_port getNet] scan_en 1 1]
reset_build_tree scan_enable [dict merge $scan_tree [dict create gate $scan_port]]

# Drive strength
#
# Every buffer starts as buf_4 and is made stronger, buf_8 and then buf_16,
# while its own net sees a slew above 0.15 ns at any corner. The kit allows
# far more, but a sharp edge keeps the release within the same cycle at
# every sink and lets the long wires stand up to their neighbours. The
# buffers are taken from the sinks up, so each sees its loads' final sizes.
estimate_parasitics -placement
set strengthened 0
foreach buffer $::reset_tree_buffers {
  if { [$buffer findITerm X] eq "NULL" } {
    continue
  }
  set pins {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  foreach master [lrange $::reset_masters 1 end] {
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    if { $worst <= 0.15 } {
      break
    }
    $buffer swapMaster $master
    incr strengthened
  }
}
estimate_parasitics -placement
puts "Reset and scan enable trees: [llength $::reset_tree_buffers] buffers, $strengthened steps to a stronger one"

# Kept from later repairs
#
# The repairs would otherwise buffer these nets into chains again. The nets
# are timed by recovery and removal alone, which the report checks, so hold
# repair is not needed on them either.
foreach buffer $::reset_tree_buffers {
  $buffer setDoNotTouch 1
}
foreach net $::reset_tree_nets {
  $net setDoNotTouch 1
}

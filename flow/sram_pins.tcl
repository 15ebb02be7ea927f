# Tie cells and buffer chains back to their SRAM pins
#
# The repairs place a new buffer for an SRAM pin as if the SRAM stood
# unmirrored, so hold chains that feed the upper table landed on the far side
# of the macro, in the pin channel. Tie cells of the track table, which
# belong to the logic region, were kept out of that channel and sat beyond
# the upper table. Every tie cell, and every buffer that stands on the far
# side of its macro, is moved onto its pin here, out of any region, and the
# legalizer that follows finds it a place beside the pin.
proc sram_pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc single_input_cell { inst } {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    switch [$iterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# True if the cell stands behind the macro, seen from the edge of the pin
proc far_side { inst macro location } {
  set box [$macro getBBox]
  lassign $location px py
  lassign [$inst getLocation] x y
  set gaps [dict create north [expr {[$box yMax] - $py}] south [expr {$py - [$box yMin]}] \
    east [expr {[$box xMax] - $px}] west [expr {$px - [$box xMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    north { return [expr {$y < $cy}] }
    south { return [expr {$y > $cy}] }
    east { return [expr {$x < $cx}] }
    west { return [expr {$x > $cx}] }
  }
}

proc move_to_pin { inst location } {
  if { [$inst isFixed] } {
    return 0
  }
  set group [$inst getGroup]
  if { $group ne "NULL" } {
    $group removeInst $inst
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return 1
}

set moved_ties 0
set moved_buffers 0
foreach macro [[ord::get_db_block] getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if { [$pin getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set location [sram_pin_center $pin]
    # Walk back from the pin through cells that drive only the next one.
    for { set depth 0 } { $depth < 8 } { incr depth } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] eq "OUTPUT" } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || [llength [$net getITerms]] != 2 } {
        break
      }
      set master [[$driver getMaster] getName]
      if { [string match sg13g2_tie* $master] } {
        incr moved_ties [move_to_pin $driver $location]
        break
      }
      if { ![regexp {^sg13g2_(buf|inv|dlygate)} $master] || ![single_input_cell $driver]
           || ![far_side $driver $macro $location] } {
        break
      }
      incr moved_buffers [move_to_pin $driver $location]
      foreach iterm [$driver getITerms] {
        if { [$iterm getIoType] eq "INPUT" } {
          set net [$iterm getNet]
        }
      }
      if { $net eq "NULL" } {
        break
      }
    }
  }
}
puts "SRAM pins: $moved_ties tie cells and $moved_buffers buffers moved to their pins"

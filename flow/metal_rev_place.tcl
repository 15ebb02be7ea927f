# Metal revision ties side by side at their bit's load
#
# Each bit's tie-high and tie-low go next to each other where the bit is
# read, so that a metal fix only moves the bit net from one output to the
# other. The legalizer then puts both in the nearest free sites.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set index 0} {$index < 4} {incr index} {
  set high [$block findInst "u_regs.u_metal_rev.g_bit\[$index\].u_high"]
  set low [$block findInst "u_regs.u_metal_rev.g_bit\[$index\].u_low"]
  if { $high eq "NULL" || $low eq "NULL" } {
    error "metal revision: bit $index has no tie pair"
  }

  # The driving tie's loads
  set loads {}
  foreach inst [list $high $low] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $iterm ne "NULL" && [$iterm getIoType] eq "OUTPUT" && $net ne "NULL" } {
        foreach load [$net getITerms] {
          if { $load ne $iterm } {
            lappend loads $load
          }
        }
      }
    }
  }
  if { [llength $loads] == 0 } {
    error "metal revision: bit $index is read by no cell"
  }
  set x 0
  set y 0
  foreach load $loads {
    set box [[$load getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]

  set width [[$high getMaster] getWidth]
  $low setLocation $x $y
  $high setLocation [expr {$x + $width}] $y
  $low setPlacementStatus PLACED
  $high setPlacementStatus PLACED
  puts [format "Metal revision: bit %d ties at (%.2f, %.2f) um, %d load(s)" $index \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads]]
}

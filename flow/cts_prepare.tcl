# Tie cells at the SRAMs
#
# Each tied SRAM pin has a tie cell of its own, placed at the pin. The tree
# builder's repairs would buffer these nets and move the cells toward the pin
# as if the SRAM were not mirrored, which drew over 300 of them into the pin
# channel under the upper table. Nets and cells are kept as they stand.
set tie_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { [[[$load getInst] getMaster] isBlock] } {
        $net setDoNotTouch 1
        $inst setDoNotTouch 1
        incr tie_nets
        break
      }
    }
  }
}
puts "Clock tree: $tie_nets tie nets at the SRAMs kept"

# Clock gates beside their registers
#
# The placer leaves a gate where its enable logic and its many loads pull
# it, up to a few hundred um from its registers. Each gate moves to the
# middle of the flops it clocks, so the tree below it starts there; the
# legalization after the tree finds it a site.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  if { $net eq "NULL" } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [$net getITerms] {
    if { [$load getIoType] ne "INPUT" } {
      continue
    }
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if { $count == 0 } {
    continue
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Clock tree: $moved clock gates moved to the middle of their registers"

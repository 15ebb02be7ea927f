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

# Setup repair on the global placement
#
# Pin swaps and rebuilt cones are left out here, so that the placed netlist
# stays close enough to synthesis for the equivalence check to prove it.

source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement
repair_timing_helper -setup -skip_pin_swap

# Logic region released
#
# The region core_logic only keeps the global placer off the keep-outs. The
# legalizer gives a region's rows to its members alone, so with the region in
# place every buffer that the repairs, the tree and hold add afterwards would
# be pushed into the channels and the bus lane. The global placement already
# holds the logic clear of them, so the region goes before legalization.
set block [ord::get_db_block]
set group [$block findGroup core_logic]
if { $group ne "NULL" } {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if { $region ne "NULL" } {
    odb::dbRegion_destroy $region
  }
  puts "Placement repair: region core_logic released"
}

# Keep-outs made hard for legalization
#
# The channels and the bus lane carry soft blockages, which the legalizer
# lets logic cells into once the region is gone. For this one legalization
# they are hard, so every cell leaves them; afterwards they are soft again
# (placement hook after detailed placement), and buffers of later steps may
# use them.
set ::soft_keepouts {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    lappend ::soft_keepouts [list $corners [odb::dbBlockage_create $block {*}$corners]]
  }
}
puts "Placement repair: [llength $::soft_keepouts] soft keep-outs made hard for legalization"

source [file join [file dirname [info script]] sram_pins.tcl]

# Metal revision ties beside their loads, before legalization
source [file join [file dirname [info script]] metal_rev_place.tcl]

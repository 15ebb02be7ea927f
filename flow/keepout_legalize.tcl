# Legalization with the keep-outs held
#
# The channels and the bus lane are soft keep-outs, so that buffers may use
# them, but the legalizations of the tree and of the repair after global
# routing let a few logic cells in. For this legalization they are hard, with
# the buffer, tie and delay cells inside them fixed where they stand, so that
# only logic cells move out.
set block [ord::get_db_block]
set keepouts {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
set held {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || ![regexp {^sg13g2_(buf|inv|tie|dlygate)} [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach corners $keepouts {
    lassign $corners x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      $inst setPlacementStatus FIRM
      lappend held $inst
      break
    }
  }
}
set hard {}
foreach corners $keepouts {
  lappend hard [odb::dbBlockage_create $block {*}$corners]
}
detailed_placement
foreach blockage $hard {
  odb::dbBlockage_destroy $blockage
}
foreach corners $keepouts {
  [odb::dbBlockage_create $block {*}$corners] setSoft
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "Keep-outs: [llength $keepouts] held hard for legalization, [llength $held] cells inside kept in place"

# Metal revision ties kept before the floorplan's clean-up
#
# The spare tie of each bit drives nothing, and every tie would be split per
# load, so both cells and the bit net are dont_touch from here on.

set block [ord::get_db_block]
set revision_ties {}
foreach inst [$block getInsts] {
  if { [string match {*u_metal_rev*} [$inst getName]] } {
    lappend revision_ties $inst
  }
}
if { [llength $revision_ties] != 8 } {
  error "metal revision: [llength $revision_ties] tie cells found, 8 expected"
}
foreach inst $revision_ties {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      $net setDoNotTouch 1
    }
  }
}
puts "Metal revision: [llength $revision_ties] tie cells kept"

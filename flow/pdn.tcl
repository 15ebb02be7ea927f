# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with TopMetal1 straps as the block's supply pins
#
# The calendar is turned, so its Metal4 stripes run east-west under the
# core's TopMetal1 straps. The strap phase is taken from its VDD! band, the
# narrowest of its three, so that a VDD strap stands over that band. At a
# pitch of 60 um there is then also one over the VDDARRAY! band (84 um wide)
# and VSS straps over the VSS! stripes, which run the full length.
set strap_pitch 60.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set strap_offset 20.0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_NAME) || [$inst getOrient] ni {R90 R270 MXR90 MYR90} } {
    continue
  }
  # VDD! also has a few stripes across the whole macro; the band is made of
  # the short ones.
  set shapes {}
  foreach item [[$inst findITerm VDD!] getGeometries] {
    lassign $item layer rect
    lappend shapes [list [$rect xMin] [$rect xMax]]
  }
  set full [tcl::mathfunc::max {*}[lmap shape $shapes {expr {[lindex $shape 1] - [lindex $shape 0]}}]]
  set band_x0 {}
  set band_x1 {}
  foreach shape $shapes {
    lassign $shape x0 x1
    if { $x1 - $x0 < $full } {
      lappend band_x0 $x0
      lappend band_x1 $x1
    }
  }
  set band_x [expr {([tcl::mathfunc::min {*}$band_x0] + [tcl::mathfunc::max {*}$band_x1]) / 2.0 / $dbu}]
  set strap_offset [format %.2f [expr {fmod($band_x - $core_x0, $strap_pitch)}]]
  puts [format "Power grid: VDD strap phase %.3f um, from the VDD! band of [$inst getName] at x %.3f um" \
    $strap_offset $band_x]
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing [expr {$strap_pitch / 2 - 4.0}] \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Upright macros: Metal5 straps across their Metal4 stripes
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -orient {R0 MX MY R180} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Turned calendar: stacked vias from the TopMetal1 straps to its Metal4 stripes
#
# A strap set of its own would cut the core straps over the macro and leave
# it an island, so this grid only adds the connection.
define_pdn_grid -name calendar -macro -cells $::env(SRAM_NAME) -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid calendar -layers {Metal4 TopMetal1}

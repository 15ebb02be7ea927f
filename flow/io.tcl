# Pin placement by port group and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set ::pin_die [list $die_x0 $die_y0 $die_x1 $die_y1]

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" } {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# First track of a layer at or beyond a position (um)
proc on_track { layer axis position } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  foreach track $tracks {
    if { $track >= round($position * $dbu) } {
      return [expr {$track / double($dbu)}]
    }
  }
  utl::error FLW 14 "No $layer track at $position um."
}

# Lay out a list of pins along one edge, from start in steps of pitch (um)
proc place_edge { names edge start pitch } {
  lassign $::pin_die die_x0 die_y0 die_x1 die_y1
  set position $start
  foreach name $names {
    switch $edge {
      west - east {
        set y [on_track Metal3 y $position]
        set x [expr {$edge eq "west" ? $die_x0 + 0.5 : $die_x1 - 0.5}]
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2}
      }
      south - north {
        set x [on_track Metal2 x $position]
        set y [expr {$edge eq "south" ? $die_y0 + 0.5 : $die_y1 - 0.5}]
        place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0}
      }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Macro rows, as the floorplan places them
set sram [[ord::get_db] findMaster $::env(SRAM_NAME)]
set macro_w [expr {[$sram getWidth] / double($dbu)}]
set macro_h [expr {[$sram getHeight] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set row_h 3.78
set site_w 0.48
set upper_y [expr {$core_y0 + ceil(($macro_h + $::env(PIN_CHANNEL)) / $row_h) * $row_h}]
set band_y0 [expr {$upper_y + $macro_h + $halo}]
set band_y1 [expr {$core_y1 - $macro_h - $halo}]
set lower_east [expr {$core_x0 + ceil(($macro_w + $halo) / $site_w) * $site_w + $macro_w}]
set calendar_top [expr {$core_y0 + $macro_w}]

# West edge
#
# The raw-line bus enters at the foot of the middle band's northern third, so
# that its lane runs straight across to the facing pins on the east edge.
set raw_pitch 0.96
set raw_y0 [expr {$band_y0 + 2.0 * ($band_y1 - $band_y0) / 3.0 + 5.0}]
# The upper ingress writes the upper table through its pins on the north
# edge, so its ports end just below the middle band, beside that edge. Lower
# down they drew the write data through the pin channel under the table.
set up_ports [concat up_valid up_ready [port_names up_data*]]
place_edge $up_ports west [expr {$band_y0 - 5.0 - [llength $up_ports] * 1.44}] 1.44
set raw_end [place_edge [port_names raw_in*] west $raw_y0 $raw_pitch]
set lo_end [place_edge [concat lo_valid lo_ready [port_names lo_data*]] west [expr {$raw_end + 5.0}] 1.44]
if { $lo_end > $band_y1 } {
  utl::error FLW 10 "lo_* pins run past the middle band ($lo_end > $band_y1)."
}

# East edge
place_edge [port_names raw_out*] east $raw_y0 $raw_pitch
set valve_end [place_edge [concat valve_valid valve_ready [port_names valve_data*]] east \
  [expr {$calendar_top + $halo + 5.0}] 1.44]
if { $valve_end > $raw_y0 } {
  utl::error FLW 11 "valve_* pins run into the raw-line bus ($valve_end > $raw_y0)."
}

# North edge, east of the lower object table
set north_x [expr {$lower_east + $halo + 5.0}]
set north_x [place_edge {clk} north $north_x 5.04]
set north_x [place_edge {axi_clk} north $north_x 5.04]
set north_x [place_edge {rst_n axi_rst_n scan_en scan_mode} north $north_x 2.52]
set north_end [place_edge [port_names s_axi_*] north $north_x 2.52]
if { $north_end > $core_x1 } {
  utl::error FLW 12 "North pins run past the core ($north_end > $core_x1)."
}

# South edge, west corner
set scan_pins {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
place_edge $scan_pins south [expr {$core_x0 + 10.0}] 2.52

# Every port must now have a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED} } {
    utl::error FLW 13 "Port [$bterm getName] has no pin."
  }
}

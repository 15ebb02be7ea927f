# Layer adjustments
#
# Metal2 carries the pin access of every cell, so it is derated most, which
# keeps the detailed router off crowded Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Antenna diodes at the SRAMs
#
# The SRAM's LEF has no antenna values, so check_antennas can't see a long
# net into one of its inputs, or from its outputs into a gate. Each such net
# gets a diode beside the SRAM input or the gate, before the router starts.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc tied_off { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [string match *tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc add_diode { net x y } {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "sram_antenna_$::diodes"]
  incr ::diodes
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [tied_off $net] } {
      continue
    }
    if { [$iterm getIoType] eq "INPUT" } {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif { [$iterm getIoType] eq "OUTPUT" } {
      foreach load [$net getITerms] {
        if { [$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock] } {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "Route preparation: $::diodes antenna diodes at the SRAMs"

global_connect
detailed_placement
check_placement -verbose

# Scan flop swap, ahead of the power grid

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_en_term [$block findBTerm scan_en]
if { $scan_en_term eq "NULL" } {
  utl::error FLW 20 "The design has no scan_en port."
}
set scan_en_net [$scan_en_term getNet]
if { $scan_en_net eq "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# The twins have two more pins, which odb's swapMaster refuses, so each flop
# is rebuilt under its own name and takes over the nets of the old one.
set swapped [dict create]
set left_alone [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master_name] } {
    if { [[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm SCD] eq "NULL"
         && ![string match *gcp* $master_name] } {
      dict incr left_alone $master_name
    }
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  if { $status ne "NONE" && $status ne "UNPLACED" } {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }

  # The scan input loops back to Q until the chains are stitched.
  set q_net [[$twin findITerm Q] getNet]
  if { $q_net eq "NULL" } {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$twin findITerm Q] connect $q_net
  }
  [$twin findITerm SCD] connect $q_net
  [$twin findITerm SCE] connect $scan_en_net
  dict incr swapped $master_name
}

set total 0
dict for {master count} $swapped {
  puts "Scan swap: $count x $master -> [dict get $scan_twin $master]"
  incr total $count
}
puts "Scan swap: $total flops"
dict for {master count} $left_alone {
  utl::warn FLW 21 "$count x $master have no scan twin and stay out of the chains."
}

# Scan chains by location, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_clocks $::env(SCAN_CLOCKS)

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] in {OUTPUT INOUT} } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { master } {
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  return [expr {$signals == 2 && ![string match *tie* [$master getName]]}]
}

proc pins_of { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq $direction } {
      lappend pins $iterm
    }
  }
  return $pins
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next eq "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next eq "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Ports that reach a reset pin are asynchronous
set async_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set frontier [list [$bterm getNet]]
  for { set level 0 } { $level < 4 && [llength $frontier] > 0 } { incr level } {
    set next_frontier {}
    foreach net $frontier {
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { $pin in {RESET_B SET_B} } {
          lappend async_ports [$bterm getName]
          set next_frontier {}
          break
        }
        set inst [$iterm getInst]
        if { [$iterm getIoType] eq "INPUT" && [$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock] } {
          foreach out [$inst getITerms] {
            if { [$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" } {
              lappend next_frontier [$out getNet]
            }
          }
        }
      }
    }
    set frontier [lsort -unique $next_frontier]
  }
}
set ::scan_async_ports [lsort -unique $async_ports]

# Scan flops and their clocks
set flops {}
set clock_of [dict create]
set net_clock [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if { ![dict exists $net_clock $key] } {
    dict set net_clock $key [clock_port $clock_net]
  }
  set port [dict get $net_clock $key]
  if { $port ni $chain_clocks } {
    utl::error FLW 40 "Scan flop [$inst getName] is clocked from '$port', which no chain takes."
  }
  dict set clock_of $inst $port
  lappend flops $inst
}
set ::scan_clock_of $clock_of

# Synchronizer first stages
#
# A flop whose data comes, within three gates, only from constants, from
# asynchronous ports or from registers of the other clock is taken for the
# first stage of a synchronizer. It never ends a chain. When its Q feeds just
# the D pin of one more flop of its clock, that second stage follows it
# directly in the chain, so no scan wire hangs on the first stage either.
proc first_stage { inst clock } {
  set frontier [list [[$inst findITerm D] getNet]]
  set sources 0
  for { set level 0 } { $level < 3 && [llength $frontier] > 0 } { incr level } {
    set next_frontier {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] ni $::scan_async_ports } {
          return 0
        }
        incr sources
      }
      set driver [net_driver $net]
      if { $driver eq "" } {
        continue
      }
      set source [$driver getInst]
      if { [string match *tie* [[$source getMaster] getName]] } {
        incr sources
      } elseif { [dict exists $::scan_clock_of $source] } {
        if { [dict get $::scan_clock_of $source] eq $clock } {
          return 0
        }
        incr sources
      } elseif { [$source findITerm CLK] ne "NULL" || [[$source getMaster] isBlock] } {
        return 0
      } else {
        foreach input [pins_of $source INPUT] {
          if { [$input getNet] ne "NULL" } {
            lappend next_frontier [$input getNet]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [expr {[llength $frontier] == 0 && $sources > 0}]
}

set first_stages [dict create]
set follower [dict create]
set led [dict create]
foreach inst $flops {
  set clock [dict get $clock_of $inst]
  if { ![first_stage $inst $clock] } {
    continue
  }
  dict set first_stages $inst 1
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm getInst] ne $inst && [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 } {
    set next [[lindex $loads 0] getInst]
    if { [[[lindex $loads 0] getMTerm] getName] eq "D" && [dict exists $clock_of $next]
         && [dict get $clock_of $next] eq $clock && ![dict exists $led $next] } {
      dict set follower $inst $next
      dict set led $next $inst
    }
  }
}

# Order by location
#
# Flops, with each synchronizer pair as one unit, are taken in a serpentine
# over horizontal bands, south to north. Each clock's sequence is then cut
# into its chains of nearly equal length.
proc unit_x { unit } {
  return [lindex [[lindex $unit 0] getLocation] 0]
}
proc serpentine { units band } {
  set rows [dict create]
  foreach unit $units {
    set y [lindex [[lindex $unit 0] getLocation] 1]
    dict lappend rows [expr {int($y / $band)}] $unit
  }
  set ordered {}
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -command [list apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}] [dict get $rows $row]]
    if { $row % 2 } {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
  }
  return $ordered
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set units {}
  foreach inst $flops {
    if { [dict get $clock_of $inst] ne $clock || [dict exists $led $inst] } {
      continue
    }
    if { [dict exists $follower $inst] } {
      lappend units [list $inst [dict get $follower $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  set indexes [lsearch -all -exact $chain_clocks $clock]
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  set band [expr {max(sqrt(3.0 * $core_area / max($count, 1)), 10.0 * $dbu)}]
  set ordered [serpentine $units $band]

  set chain_count [llength $indexes]
  set taken 0
  set position 0
  foreach index $indexes {
    set share [expr {round(double($count) * ([lsearch $indexes $index] + 1) / $chain_count)}]
    set chain {}
    while { $position < [llength $ordered] && ($taken < $share || [llength $chain] == 0) } {
      set unit [lindex $ordered $position]
      lappend chain {*}$unit
      incr taken [llength $unit]
      incr position
    }
    # The scan output is timed in operation too, so the chain ends on the flop
    # nearest its pin that may end it.
    set out_pin [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set best -1
    set best_distance 0
    for { set i 0 } { $i < [llength $chain] } { incr i } {
      set inst [lindex $chain $i]
      if { [dict exists $first_stages $inst] || [dict exists $led $inst] || [dict exists $follower $inst] } {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [$out_pin xMin]) + abs($y - [$out_pin yMin])}]
      if { $best < 0 || $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
    }
    if { $best >= 0 } {
      set chain [concat [lreplace $chain $best $best] [list [lindex $chain $best]]]
    }
    if { [llength $chain] == 0 || [dict exists $first_stages [lindex $chain end]] } {
      utl::error FLW 41 "Scan chain $index on $clock has no flop that may end it."
    }
    lappend chains $index $clock $chain
  }
}

# Stitching
proc reconnect { iterm net } {
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc drop_if_dangling { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
      return
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

set report {}
foreach {index clock chain} $chains {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if { $in_term eq "NULL" || $out_term eq "NULL" } {
    utl::error FLW 42 "The design has no scan_in\[$index\] or scan_out\[$index\] port."
  }

  set in_net [$in_term getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_term connect $in_net
  }
  set loads {}
  foreach iterm [$in_net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]] } {
    set in_net [[lindex [pins_of [[lindex $loads 0] getInst] OUTPUT] 0] getNet]
  }

  set previous $in_net
  foreach inst $chain {
    reconnect [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan output is tied low in the netlist, behind a port buffer.
  set out_net [$out_term getNet]
  set driver [expr {$out_net eq "NULL" ? "" : [net_driver $out_net]}]
  if { $driver ne "" && [is_buffer [[$driver getInst] getMaster]] } {
    set buffer [$driver getInst]
    set input [lindex [pins_of $buffer INPUT] 0]
    set old_net [$input getNet]
    reconnect $input $previous
  } else {
    # No port buffer yet: one is added between the last flop and the port.
    set old_net $out_net
    if { $out_net ne "NULL" } {
      $out_term disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $out_term connect $port_net
    set pin [$out_term getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
  }
  if { $old_net ne "NULL" } {
    set old_driver [net_driver $old_net]
    if { $old_driver ne "" && [string match *tie* [[[$old_driver getInst] getMaster] getName]] } {
      drop_if_dangling [$old_driver getInst]
    }
  }

  # The scan input gets a port buffer of its own, and both port nets are
  # then kept like the others.
  set in_net [$in_term getNet]
  if { [llength [$in_net getITerms]] == 1 && ![is_buffer [[[lindex [$in_net getITerms] 0] getInst] getMaster]] } {
    insert_buffer -net [get_nets -of_objects [get_ports [$in_term getName]]] -buffer_cell sg13g2_buf_4 \
      -buffer_name port_buffer
  }
  [$in_term getNet] setDoNotTouch 1
  [$out_term getNet] setDoNotTouch 1

  lappend report [dict create index $index clock $clock length [llength $chain] \
    scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" \
    first [[lindex $chain 0] getName] last [[lindex $chain end] getName] \
    flops [lmap inst $chain {$inst getName}]]
  puts [format "Scan chain %d: %-7s %5d flops, %s ... %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Chain report
proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_list { items } {
  return "\[[join $items ", "]\]"
}
set chain_objects {}
foreach entry $report {
  set fields {}
  foreach key {index length} {
    lappend fields "[json_string $key]: [dict get $entry $key]"
  }
  foreach key {clock scan_in scan_out first last} {
    lappend fields "[json_string $key]: [json_string [dict get $entry $key]]"
  }
  lappend fields "\"flops\": [json_list [lmap name [dict get $entry flops] {json_string $name}]]"
  lappend chain_objects "    {[join $fields ", "]}"
}
set pairs {}
dict for {first second} $follower {
  lappend pairs [json_list [list [json_string [$first getName]] [json_string [$second getName]]]]
}
set report_file [file join $::env(REPORTS_DIR) scan_chains.json]
set stream [open $report_file w]
puts $stream "{"
puts $stream "  \"asynchronous_ports\": [json_list [lmap port $::scan_async_ports {json_string $port}]],"
puts $stream "  \"first_stages\": [json_list [lmap inst [dict keys $first_stages] {json_string [$inst getName]}]],"
puts $stream "  \"synchronizer_pairs\": [json_list $pairs],"
puts $stream "  \"chains\": \[\n[join $chain_objects ",\n"]\n  \]"
puts $stream "}"
close $stream
puts "Scan chains: [llength $report] chains, [dict size $first_stages] first stages, [dict size $follower] pairs kept together, report in $report_file"

estimate_parasitics -placement

# Spares, shared ties and the reset trees, on the stitched global placement
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] tie_share.tcl]

# Spare gates kept from the repairs, now that their inputs are on shared ties
foreach inst $::spare_gates {
  $inst setDoNotTouch 1
}
puts "Spares: [llength $::spare_gates] gates kept from the repairs"

# Every spare, the flops too, stays where its group was drawn. Left movable,
# the legalizations of the placement and the tree push the cells of a group
# along a crowded row: a one-row group beside the track table's read
# registers spread from 39 to 76 um, its buffer spare 37 um from where it
# was drawn and 150.4 um from a repair buffer.
foreach inst $::spare_cells {
  $inst setPlacementStatus FIRM
}
puts "Spares: [llength $::spare_cells] cells held in place"

source [file join [file dirname [info script]] reset_tree.tcl]

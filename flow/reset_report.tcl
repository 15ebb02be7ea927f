# Reset release trees: size, slew and recovery/removal slack

set reset_synchronizers {core u_core_reset axi u_axi_reset}

proc reset_is_buffer { master } {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

# Loads of a net, through its buffers and inverters, and the cells and nets
# on the way. A sink behind an odd number of inverters stops it unless such
# sinks are allowed, and so does a port.
proc reset_trace_net { root label { through_inverters 1 } { allow_inverted 0 } } {
  set nets {}
  set buffers {}
  set sinks {}
  set inverted_sinks {}
  set depth 0
  set frontier [list [list $root 0]]
  while { [llength $frontier] > 0 } {
    if { $depth > 64 } {
      utl::error FLW 63 "Reset tree of $label is deeper than 64 buffers; the net loops."
    }
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      lappend nets $net
      if { [llength [$net getBTerms]] > 0 && $net ne $root } {
        utl::error FLW 64 "Reset net [$net getName] of $label reaches a port."
      }
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set inverter [expr {$through_inverters && [string match sg13g2_inv* [$master getName]]}]
        if { [reset_is_buffer $master] || $inverter } {
          lappend buffers $inst
          set output [$inst findITerm [expr {$inverter ? "Y" : "X"}]]
          if { $output ne "NULL" && [$output getNet] ne "NULL" } {
            lappend next [list [$output getNet] [expr {$inverted ^ $inverter}]]
          }
        } elseif { $inverted && $allow_inverted } {
          lappend inverted_sinks $iterm
        } elseif { $inverted } {
          utl::error FLW 65 "Reset net [$net getName] of $label reaches [reset_pin_name $iterm] through an odd number of inverters."
        } else {
          lappend sinks $iterm
        }
      }
    }
    if { [llength $next] > 0 } {
      incr depth
    }
    set frontier $next
  }
  return [dict create root $root nets $nets buffers $buffers sinks $sinks inverted_sinks $inverted_sinks depth $depth]
}

# The one inverter that a net drives, or nothing
proc reset_single_inverter { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 || ![string match sg13g2_inv_* [[[lindex $loads 0] getMaster] getName]] } {
    return ""
  }
  return [lindex $loads 0]
}

# Release net behind a synchronizer's OR gate, traced through its buffers
# and inverters. The repairs may leave inverter pairs on it. A sink behind
# an odd number of inverters, or a port on the way, stops the script,
# because a tree of buffers would then give it the wrong polarity or leave
# the block.
proc reset_tree_of { synchronizer } {
  set block [ord::get_db_block]
  set stage [$block findNet "$synchronizer.stages\\\[1\\\]"]
  if { $stage eq "NULL" } {
    utl::error FLW 60 "Reset synchronizer $synchronizer has no net stages\[1\]."
  }
  # The repairs may put a buffer between the flop and the gate. Synthesis
  # may map the OR as a NOR2 and an inverter, and the inverter then drives
  # the release net.
  set gate ""
  set gate_output X
  set search [list $stage]
  for { set step 0 } { $step < 4 && $gate eq "" && [llength $search] > 0 } { incr step } {
    set further {}
    foreach net $search {
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if { [string match sg13g2_or2_* $master_name] } {
          set gate $inst
        } elseif { [string match sg13g2_nor2_* $master_name] } {
          set inverter [reset_single_inverter [[$inst findITerm Y] getNet]]
          if { $inverter ne "" } {
            set gate $inverter
            set gate_output Y
          }
        } elseif { [reset_is_buffer [$inst getMaster]] && [[$inst findITerm X] getNet] ne "NULL" } {
          lappend further [[$inst findITerm X] getNet]
        }
      }
    }
    set search $further
  }
  if { $gate eq "" } {
    utl::error FLW 61 "Reset synchronizer $synchronizer: stages\[1\] drives no OR gate."
  }
  set root [[$gate findITerm $gate_output] getNet]
  if { $root eq "NULL" } {
    utl::error FLW 62 "Reset synchronizer $synchronizer: the OR gate [$gate getName] drives no net."
  }

  return [dict merge [reset_trace_net $root $synchronizer] [dict create gate $gate]]
}

proc reset_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The procedures alone are wanted when the tree builder sources this file.
if { [info exists ::reset_report_procs_only] && $::reset_report_procs_only } {
  return
}

# Design, when the script runs on its own
#
# RESET_REPORT_ODB (or RESET_REPORT_DEF with RESET_REPORT_LEFS) names the
# layout and RESET_REPORT_SDC its constraints, RESET_REPORT_CORNERS the
# corners, and RESET_REPORT_LIBS_<corner> and RESET_REPORT_SPEF_<corner> each
# corner's libraries and parasitics. Without parasitics the wires are
# estimated from the placement. RESET_REPORT_PROPAGATED=1 is for a database
# with a clock tree.
if { [ord::get_db_block] eq "NULL" } {
  set corners $::env(RESET_REPORT_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(RESET_REPORT_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  if { [info exists ::env(RESET_REPORT_DEF)] && $::env(RESET_REPORT_DEF) ne "" } {
    foreach lef $::env(RESET_REPORT_LEFS) {
      read_lef $lef
    }
    read_def $::env(RESET_REPORT_DEF)
  } else {
    read_db $::env(RESET_REPORT_ODB)
  }
  # A database with a clock tree is timed on propagated clocks, and the
  # constraints then count the port budgets from the built tree.
  set propagated [expr {[info exists ::env(RESET_REPORT_PROPAGATED)] && $::env(RESET_REPORT_PROPAGATED)}]
  set ::clock_tree_built $propagated
  read_sdc $::env(RESET_REPORT_SDC)
  if { $propagated } {
    set_propagated_clock [all_clocks]
  }
  set spef_corners {}
  foreach corner $corners {
    if { [info exists ::env(RESET_REPORT_SPEF_$corner)] && $::env(RESET_REPORT_SPEF_$corner) ne "" } {
      lappend spef_corners $corner
    }
  }
  if { [llength $spef_corners] == 0 } {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  } elseif { [llength $spef_corners] != [llength $corners] } {
    utl::error FLW 66 "Parasitics were given for [llength $spef_corners] of [llength $corners] corners."
  } else {
    foreach corner $corners {
      read_spef -corner $corner $::env(RESET_REPORT_SPEF_$corner)
    }
  }
} else {
  set corners [lmap corner [sta::corners] {$corner name}]
}

# Figures per tree
#
# Every sink must end a recovery and a removal check at every corner; a sink
# without one is counted, and the script then fails, since an untimed reset
# pin would otherwise pass unseen.
set untimed_total 0
foreach {name synchronizer} $reset_synchronizers {
  set tree [reset_tree_of $synchronizer]
  set sinks [dict get $tree sinks]
  set buffers [dict get $tree buffers]
  set fanout 0
  foreach net [dict get $tree nets] {
    set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
  }
  set sink_pins [get_pins [lmap iterm $sinks {reset_pin_name $iterm}]]
  set reset_pins {}
  foreach iterm $sinks {
    if { [[$iterm getMTerm] getName] in {RESET_B SET_B} } {
      lappend reset_pins [reset_pin_name $iterm]
    }
  }
  set reset_pins [get_pins $reset_pins]
  set tree_pins $sink_pins
  foreach inst $buffers {
    lappend tree_pins {*}[get_pins [list "[$inst getName]/A" "[$inst getName]/X"]]
  }
  puts "FIGURE reset_${name}_sinks [llength $sinks]"
  puts "FIGURE reset_${name}_reset_pins [llength $reset_pins]"
  puts "FIGURE reset_${name}_buffers [llength $buffers]"
  puts "FIGURE reset_${name}_depth [dict get $tree depth]"
  puts "FIGURE reset_${name}_max_fanout $fanout"

  foreach corner $corners {
    utl::redirectStringBegin
    foreach pin $tree_pins {
      report_slews -corner $corner -digits 3 $pin
    }
    set slews [utl::redirectStringEnd]
    set worst 0.0
    set worst_pin ""
    set read 0
    foreach line [split $slews \n] {
      if { [regexp {^(\S+)\s+\^\s+\S+:(\S+)\s+v\s+\S+:(\S+)} $line -> pin rise fall] } {
        if { max($rise, $fall) > $worst } {
          set worst [expr {max($rise, $fall)}]
          set worst_pin $pin
        }
        incr read
      }
    }
    if { $read != [llength $tree_pins] } {
      utl::error FLW 67 "Slews of $read of [llength $tree_pins] pins of the $name reset tree read at $corner."
    }
    puts [format "FIGURE reset_%s_slew_%s_ns %.3f (%s)" $name $corner $worst $worst_pin]

    foreach {check delay} {recovery max removal min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -to $reset_pins \
        -group_path_count [llength $reset_pins] -endpoint_path_count 1]
      set worst ""
      set worst_pin ""
      foreach path $paths {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
          set worst_pin [get_full_name [get_property $path endpoint]]
        }
      }
      set untimed [expr {[llength $reset_pins] - [llength $paths]}]
      incr untimed_total $untimed
      if { $worst eq "" } {
        puts "FIGURE reset_${name}_${check}_slack_${corner}_ns none"
      } else {
        puts [format "FIGURE reset_%s_%s_slack_%s_ns %.3f (%s)" $name $check $corner $worst $worst_pin]
      }
      if { $untimed > 0 } {
        puts "FIGURE reset_${name}_${check}_untimed_${corner} $untimed"
      }
    }
  }
}
if { $untimed_total > 0 } {
  utl::error FLW 68 "$untimed_total reset pin checks are untimed."
}

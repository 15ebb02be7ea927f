# Metal-only ECO on a released final database
#
# Edits file (ECO_METAL_EDITS), one edit a line, '#' lines skipped:
#   connect INST PIN REF                  put INST/PIN on the net of REF
#   move_loads FROM FROM_PIN TO TO_PIN    the net of FROM/FROM_PIN moves to TO/TO_PIN
#   swap_pins A A_PIN B B_PIN             A/A_PIN and B/B_PIN exchange their nets
#   net NAME INST PIN                     a new net NAME on the output INST/PIN
# REF is INST/PIN (the net on that pin), port:NAME or net:NAME. No cell is added,
# removed, moved or resized, fill and decap stay, and only the nets whose
# pins change lose their wires and are routed again.

proc fail {message} {
  puts "ERROR metal eco: $message"
  exit 1
}

foreach variable {ECO_METAL_START ECO_METAL_EDITS ECO_METAL_OUTPUT ECO_METAL_DEF ECO_METAL_DRC_REPORT
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    fail "$variable is not set"
  }
}
foreach path [list $::env(ECO_METAL_START) $::env(ECO_METAL_EDITS)] {
  if { ![file isfile $path] } {
    fail "$path is missing"
  }
}
set started [clock seconds]

# Edits
set edits {}
set stream [open $::env(ECO_METAL_EDITS)]
set number 0
foreach line [split [read $stream] \n] {
  incr number
  set text [string trim $line]
  if { $text eq "" || [string index $text 0] eq "#" } {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  set arity [dict create connect 3 move_loads 4 swap_pins 4 net 3]
  set verb [lindex $words 0]
  if { ![dict exists $arity $verb] || [llength $words] - 1 != [dict get $arity $verb] } {
    fail "$::env(ECO_METAL_EDITS):$number: cannot parse '$text'"
  }
  lappend edits [list $number {*}$words]
}
close $stream
if { [llength $edits] == 0 } {
  fail "no edit in $::env(ECO_METAL_EDITS)"
}

# Released database
read_db $::env(ECO_METAL_START)
define_corners slow fast
source [file join [file dirname [info script]] route_prepare.tcl]

set block [ord::get_db_block]

proc cell_signature {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] \
      [$inst getOrient]]
  }
  lsort $cells
}
set cells_before [cell_signature]

# The database keeps the netlist's escapes, so a name is tried as written
# and with its brackets escaped.
proc find_named {kind name} {
  set found [$::block find$kind $name]
  if { $found eq "NULL" } {
    set found [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

proc find_iterm {inst_name pin} {
  set inst [find_named Inst $inst_name]
  if { $inst eq "NULL" } {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

proc reference_net {ref} {
  if { [string match net:* $ref] } {
    set net [find_named Net [string range $ref 4 end]]
    if { $net eq "NULL" } {
      error "no net [string range $ref 4 end]"
    }
    return $net
  }
  if { [string match port:* $ref] } {
    set bterm [$::block findBTerm [string range $ref 5 end]]
    if { $bterm eq "NULL" } {
      error "no port [string range $ref 5 end]"
    }
    return [$bterm getNet]
  }
  set split [string last / $ref]
  set net [[find_iterm [string range $ref 0 [expr {$split - 1}]] [string range $ref [expr {$split + 1}] end]] getNet]
  if { $net eq "NULL" } {
    error "$ref is on no net"
  }
  return $net
}

# Spare cells are dont_touch, which the database honours on connections too,
# so each edited cell is freed for its edit and kept again after it.
proc with_free_inst {iterm script} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net [$iterm getNet]
  if { $net ne "NULL" } {
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  if { $net ne "NULL" && [$::block findNet [$net getName]] ne "NULL" } {
    $net setDoNotTouch $net_kept
  }
  $inst setDoNotTouch $kept
}

set touched {}
proc touch {net} {
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

global_route -start_incremental

set applied 0
foreach edit $edits {
  set args [lassign $edit number verb]
  if { [catch {
    switch $verb {
      connect {
        lassign $args inst_name pin ref
        set iterm [find_iterm $inst_name $pin]
        set target [reference_net $ref]
        touch [$iterm getNet]
        touch $target
        with_free_inst $iterm {
          $iterm disconnect
        }
        set target_kept [$target isDoNotTouch]
        $target setDoNotTouch 0
        with_free_inst $iterm {
          $iterm connect $target
        }
        $target setDoNotTouch $target_kept
      }
      net {
        lassign $args net_name inst_name pin
        if { [find_named Net $net_name] ne "NULL" } {
          error "net $net_name exists already"
        }
        set iterm [find_iterm $inst_name $pin]
        if { ![$iterm isOutputSignal] } {
          error "$inst_name/$pin is not an output"
        }
        touch [$iterm getNet]
        set created [odb::dbNet_create $::block $net_name]
        with_free_inst $iterm {
          if { [$iterm getNet] ne "NULL" } {
            $iterm disconnect
          }
          $iterm connect $created
        }
        touch $created
      }
      swap_pins {
        lassign $args first first_pin second second_pin
        set one [find_iterm $first $first_pin]
        set other [find_iterm $second $second_pin]
        set one_net [$one getNet]
        set other_net [$other getNet]
        if { $one_net eq "NULL" || $other_net eq "NULL" } {
          error "$first/$first_pin or $second/$second_pin is on no net"
        }
        touch $one_net
        touch $other_net
        foreach {iterm net} [list $one $other_net $other $one_net] {
          with_free_inst $iterm {
            $iterm disconnect
          }
        }
        foreach {iterm net} [list $one $other_net $other $one_net] {
          set net_kept [$net isDoNotTouch]
          $net setDoNotTouch 0
          with_free_inst $iterm {
            $iterm connect $net
          }
          $net setDoNotTouch $net_kept
        }
      }
      move_loads {
        lassign $args from from_pin to to_pin
        set source [find_iterm $from $from_pin]
        set destination [find_iterm $to $to_pin]
        set net [$source getNet]
        if { $net eq "NULL" } {
          error "$from/$from_pin is on no net"
        }
        touch $net
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        with_free_inst $source {
          $source disconnect
        }
        set dangling [$destination getNet]
        with_free_inst $destination {
          $destination disconnect
        }
        with_free_inst $destination {
          $destination connect $net
        }
        $net setDoNotTouch $kept

        # The source keeps an output net, the destination's unloaded one or a
        # new one, so that the netlist still holds every cell it held.
        if { $dangling eq "NULL" } {
          set dangling [odb::dbNet_create $::block "metal_eco_open_$number"]
        } elseif { [llength [$dangling getITerms]] > 0 || [llength [$dangling getBTerms]] > 0 } {
          error "$to/$to_pin drives loads already"
        }
        touch $dangling
        set dangling_kept [$dangling isDoNotTouch]
        $dangling setDoNotTouch 0
        with_free_inst $source {
          $source connect $dangling
        }
        $dangling setDoNotTouch $dangling_kept
      }
    }
  } message] } {
    fail "$::env(ECO_METAL_EDITS):$number: $verb: $message"
  }
  incr applied
}
puts "METAL ECO: edits applied $applied"

# No touched net may drive more loads than the kit's fanout limit
set max_fanout [expr {[info exists ::env(ECO_METAL_MAX_FANOUT)] ? $::env(ECO_METAL_MAX_FANOUT) : 8}]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if { $loads > $max_fanout } {
    fail "net $name drives $loads loads after the edits, over $max_fanout"
  }
}

# A planning run stops here with the patched netlist and database, unrouted
if { [info exists ::env(ECO_METAL_PLAN)] && $::env(ECO_METAL_PLAN) ne "" } {
  if { [cell_signature] ne $cells_before } {
    fail "cells were added, removed, moved or resized"
  }
  write_verilog $::env(ECO_METAL_PLAN).v
  write_db $::env(ECO_METAL_PLAN).odb
  puts "METAL ECO: plan written to $::env(ECO_METAL_PLAN)"
  exit 0
}

# Routing of the touched nets alone
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr destroyed
}
puts "METAL ECO: nets touched $destroyed"
global_route -end_incremental
if { [info exists ::env(ECO_METAL_THREADS)] } {
  set_thread_count $::env(ECO_METAL_THREADS)
}
detailed_route -output_drc $::env(ECO_METAL_DRC_REPORT) -verbose 1

# Checks: the same cells in the same places, a clean route, no antenna
if { [cell_signature] ne $cells_before } {
  fail "cells were added, removed, moved or resized"
}
set antenna_violations [check_antennas]
puts "METAL ECO: antenna violations $antenna_violations"
set drc_report [file rootname $::env(ECO_METAL_DRC_REPORT)]_check.rpt
drt::check_drc -output_file $drc_report
if { ![file isfile $drc_report] } {
  fail "the router wrote no report $drc_report"
}
set stream [open $drc_report]
set drc_text [read $stream]
close $stream
set drc_count [regexp -all -line {^\s*violation type} $drc_text]
if { !$drc_count && [string trim $drc_text] ne "" } {
  fail "cannot read $drc_report"
}
puts "METAL ECO: router DRC violations $drc_count"
puts "METAL ECO: minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]"
if { $drc_count > 0 || $antenna_violations > 0 } {
  write_db [file rootname $::env(ECO_METAL_OUTPUT)]_failed.odb
  fail "not written: $drc_count DRC and $antenna_violations antenna violations"
}
write_db $::env(ECO_METAL_OUTPUT)
write_def $::env(ECO_METAL_DEF)

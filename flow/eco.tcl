# ECO stage between detailed routing and the final stage
#
# Edits file (ECO_EDITS), one edit a line, blank lines and lines starting
# with '#' skipped. An empty file means no functional edit; a named file
# that is missing stops the stage.
#   remove_buffer INST          remove a buffer, joining its two nets
#   resize INST CELL            swap INST to CELL (same pins)
#   insert_buffer NET CELL NAME buffer NET after its driver, as NAME<number>
#   connect INST PIN NET        connect INST/PIN to NET
#   disconnect INST PIN         take INST/PIN off its net
# Names are taken literally, so brackets need no escape.

proc fail {message} {
  puts "ERROR eco: $message"
  exit 1
}

proc setting {variable default} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    return $::env($variable)
  }
  return $default
}

proc read_edits {path} {
  set edits {}
  if { $path eq "" } {
    return $edits
  }
  if { ![file isfile $path] } {
    fail "edits file $path is missing"
  }
  set arity {remove_buffer 1 resize 2 insert_buffer 3 connect 3 disconnect 2}
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if { $text eq "" || [string index $text 0] eq "#" } {
      continue
    }
    set words [regexp -all -inline {\S+} $text]
    set verb [lindex $words 0]
    if { ![dict exists $arity $verb] || [llength $words] - 1 != [dict get $arity $verb] } {
      fail "$path:$number: cannot parse '$text'"
    }
    lappend edits [list $number {*}$words]
  }
  return $edits
}

set edits_file [setting ECO_EDITS ""]
set edits [read_edits $edits_file]
if { [setting ECO_PARSE_ONLY 0] } {
  puts "ECO: edits parsed [llength $edits]"
  exit 0
}

# Inputs
foreach variable {ECO_INPUT ECO_OUTPUT ECO_DEF ECO_DRC_REPORT CONSTRAINTS_SDC RCX_RULES FILL_CELLS CORNERS SLOW_LIB_FILES
    FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLATFORM_DIR TECH_LEF SC_LEF} {
  if { [setting $variable ""] eq "" } {
    fail "$variable is not set"
  }
}
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}[setting ADDITIONAL_LEFS ""]]
foreach path [list $::env(ECO_INPUT) $::env(CONSTRAINTS_SDC) $::env(RCX_RULES) {*}$lefs] {
  if { ![file isfile $path] } {
    fail "$path is missing"
  }
}
set extractor [setting ECO_EXTRACTOR openroad]
if { [auto_execok $extractor] eq "" } {
  fail "no extractor $extractor on the path"
}
set hold_margin [setting ECO_HOLD_MARGIN 0.03]
set setup_floor [setting ECO_SETUP_FLOOR 0.35]
set hold_guard [setting ECO_HOLD_GUARD 0.03]
set setup_guard [setting ECO_SETUP_GUARD 0.25]
set removal_spare [setting ECO_SETUP_SPARE 0.2]
set hold_room [setting ECO_HOLD_ROOM 0.2]
set sram_hold_floor [setting ECO_SRAM_HOLD_FLOOR 0.1]
set max_fanout [setting ECO_MAX_FANOUT 8]
set sizing_slew [setting ECO_SIZING_SLEW 0.5]
set route_threads [setting ECO_ROUTE_THREADS 4]
set stage_threads [setting NUM_CORES 2]
set started [clock seconds]

# Design and corners
# Each corner is the one scene of a mode named after it, so that each reads
# the constraints for itself (below).
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(ECO_INPUT)
foreach corner $::env(CORNERS) {
  set_mode $corner
  define_scene $corner -mode $corner -liberty $::env([string toupper $corner]_LIB_FILES)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set filler_masters $::env(FILL_CELLS)
proc is_filler {inst} {
  expr {[[$inst getMaster] getName] in $::filler_masters}
}
proc count_cells {} {
  set all 0
  set logic 0
  foreach inst [$::block getInsts] {
    incr all
    if { ![is_filler $inst] } {
      incr logic
    }
  }
  list $all $logic
}

# Timing summary
proc timing {} {
  set result {}
  foreach corner {slow fast} {
    dict set result $corner setup [worst_slack -max -corner $corner]
    dict set result $corner hold [worst_slack -min -corner $corner]
  }
  dict set result slew [sta::max_slew_violation_count]
  dict set result cap [sta::max_capacitance_violation_count]
  dict set result fanout [sta::max_fanout_violation_count]
  return $result
}

proc report_timing_summary {title summary} {
  foreach corner {slow fast} {
    puts [format "ECO: %s %s setup %.3f hold %.3f" $title $corner \
      [dict get $summary $corner setup] [dict get $summary $corner hold]]
  }
  puts [format "ECO: %s limit violations slew %d cap %d fanout %d" $title \
    [dict get $summary slew] [dict get $summary cap] [dict get $summary fanout]]
}

# Parasitics as sign-off extracts them
# OpenROAD extracts a DEF of the current layout with the flow's rules and the
# technology LEF's via resistance, as sign-off does, and each corner reads the
# result with its capacitance unit scaled, 1.12 for slow and 0.88 for fast.
# The router's own extraction took each via at the 2 ohm that the
# platform's RC script leaves in the database, a tenth of the LEF's, and read
# the capacitance about 3% higher than OpenROAD. On S9 its clock reached the
# worst SRAM input 63 ps early and the launching flop 46 ps early, so hold
# there read 15 ps better than at sign-off.
proc read_parasitics {} {
  set stem [file rootname $::env(ECO_OUTPUT)]_extract
  write_def $stem.def
  set stream [open $stem.tcl w]
  puts $stream [list foreach lef $::lefs {read_lef $lef}]
  puts $stream [list read_def $stem.def]
  puts $stream [list define_process_corner -ext_model_index 0 X]
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $stem.spef]
  close $stream
  file delete $stem.spef
  if { [catch {exec $::extractor -no_init -no_splash -threads $::stage_threads -exit $stem.tcl >& $stem.log}]
       || ![file isfile $stem.spef] || [file size $stem.spef] == 0 } {
    fail "extraction failed, see $stem.log"
  }
  set stream [open $stem.spef]
  set text [read $stream]
  close $stream
  if { ![regexp -line -indices {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text unit_line value unit] } {
    fail "no *C_UNIT line in $stem.spef"
  }
  set value [string range $text {*}$value]
  set unit [string range $text {*}$unit]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set stream [open ${stem}_$corner.spef w]
    puts -nonewline $stream [string replace $text {*}$unit_line "*C_UNIT [expr {$value * $scale}] $unit"]
    close $stream
    read_spef -corner $corner ${stem}_$corner.spef
    file delete ${stem}_$corner.spef
  }
  file delete $stem.def $stem.spef
}

# Spare cells and metal revision ties
# The next release's spare cells (spare_*) and the metal revision ties
# (*u_metal_rev*) must stay where and as they are for a later metal fix, so
# no step of the stage removes, resizes or moves them. The spare gates come
# dont_touch and the spare flops do not, so after the functional edits every
# one is made dont_touch for the repairs and gets its own flag back before
# the database is written.
proc is_protected {name} {
  expr {[string match spare_* $name] || [string match *u_metal_rev* $name]}
}
set protected {}
foreach inst [$block getInsts] {
  if { [is_protected [$inst getName]] } {
    dict set protected [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
}
puts "ECO: protected cells [dict size $protected]"

read_parasitics

# Constraints
# The stage times the func mode, as sign-off does. The flow's own mode leaves
# scan_en free and so also times it at the functional clock, which no
# sign-off mode asks for. On sign-off's parasitics that path (scan_en to an
# SRAM's A_MEN) is the worst at slow, below the setup floor, and every setup
# floor would have dropped to it. Sign-off's scan_shift hold ends are all
# among func's, at the same slack.
#
# Port budgets count from the register nearest the mean clock arrival. The
# constraints' helper measures it at every scene of the session and takes
# one register for all, while sign-off times each corner in a session of its
# own and takes each corner's own. Each mode therefore reads the constraints
# while the modes read before it have ideal clocks, at which every register
# has the same latency, so that only its own corner ranks them. They are
# read after the extraction, as at sign-off. Read before it, on L21, the clk
# reference launched the valve_ready paths 20 ps late at slow and 2.3 ps late
# at fast.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set constrained {}
foreach corner $::env(CORNERS) {
  foreach other $constrained {
    set_mode $other
    unset_propagated_clock [all_clocks]
  }
  set_mode $corner
  source $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    set reference [lindex [at_mean_arrival [get_name $clock]] 3]
    puts "ECO: port reference $corner [get_name $clock] [expr {$reference eq "" ? "none" : [get_full_name $reference]}]"
  }
  foreach other $constrained {
    set_mode $other
    set_propagated_clock [all_clocks]
  }
  lappend constrained $corner
}
source [file join [file dirname [info script]] route_prepare.tcl]

set before [timing]
lassign [count_cells] cells_before logic_before
report_timing_summary before $before
puts "ECO: cells before $logic_before (with fill $cells_before)"

# Acceptance of an edit
# Hold must keep the margin, and setup the floor, at both corners, unless
# the routed design already stood below them; no limit may break anew.
# While edits are judged, a changed net keeps the extracted wire of its
# driver side only, and new nets have none. With the sign-off's via
# resistance, setup came out more than 0.12 ns below what the edits were
# judged on (0.47 judged, under 0.35 routed, and the mend then added 612
# buffers), and hold up to 60 ps, so both targets carry a guard band until
# then.
set targets {}
set floors {}
foreach corner {slow fast} {
  dict set targets $corner setup [expr {min($setup_floor, [dict get $before $corner setup])}]
  dict set targets $corner hold [expr {min($hold_margin, [dict get $before $corner hold])}]
  dict set floors $corner setup [expr {min($setup_floor + $setup_guard, [dict get $before $corner setup])}]
  dict set floors $corner hold [expr {min($hold_margin + $hold_guard, [dict get $before $corner hold])}]
}
# Each trial is judged against the state before it, so that a buffer put
# back with a slightly different wire does not stop all later trials.
proc acceptable {} {
  set now [timing]
  foreach corner {slow fast} {
    foreach check {setup hold} {
      set floor [expr {min([dict get $::floors $corner $check], [dict get $::current $corner $check])}]
      if { [dict get $now $corner $check] < $floor - 1e-4 } {
        dict incr ::rejected "$check at $corner"
        return 0
      }
    }
  }
  foreach limit {slew cap fanout} {
    if { [dict get $now $limit] > max([dict get $::before $limit], [dict get $::current $limit]) } {
      dict incr ::rejected "max $limit"
      return 0
    }
  }
  set ::current $now
  return 1
}

# Bookkeeping
# Nets whose pins change or move lose their wires before the route, and
# cells that take part in an edit are the only ones that may move.
set touched_nets {}
set changed_insts {}
proc touch_inst {inst} {
  dict set ::changed_insts [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set ::touched_nets [$net getName] 1
    }
  }
}
proc touch_net {name} {
  dict set ::touched_nets $name 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc output_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      lappend found $iterm
    }
  }
  return $found
}

proc input_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      lappend found $iterm
    }
  }
  return $found
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && $cell ne "" && [get_property $cell is_buffer]}
}

# Removes one buffer and returns what puts it back.
proc remove_one_buffer {inst} {
  set name [$inst getName]
  set input [lindex [input_iterm $inst] 0]
  set output [lindex [output_iterm $inst] 0]
  if { $input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL" } {
    error "$name has no input or output net"
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if { $iterm ne $output } {
      lappend loads [$iterm getName]
    }
  }
  set box [$inst getBBox]
  set undo [list [[$inst getMaster] getName] $loads \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  set sta_inst [sta::find_instance $name]
  if { $sta_inst eq "NULL" || $sta_inst eq "" } {
    error "no timing instance $name"
  }
  remove_buffers $sta_inst
  if { [$::block findInst $name] ne "NULL" } {
    error "$name was not removed"
  }
  return $undo
}

# A buffer that drives a port is left alone, since it could not be put back.
proc drives_port {inst} {
  foreach iterm [output_iterm $inst] {
    if { [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] } {
      return 1
    }
  }
  return 0
}

# The router keeps a buffer whose net reaches a dont_touch cell, so a buffer
# next to a protected cell is no candidate.
proc next_to_protected {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [dict exists $::protected [[$other getInst] getName]] } {
        return 1
      }
    }
  }
  return 0
}

proc restore_buffer {undo name} {
  lassign $undo master loads x y
  set pins {}
  foreach load $loads {
    lappend pins [sta::find_pin $load]
  }
  insert_buffer -load_pins $pins -buffer_cell $master -location [list $x $y] \
    -buffer_name ${name}_kept -net_name ${name}_kept
  set ::current [timing]
}

# Fillers out and routes open for edits
remove_fillers
global_route -start_incremental

# Functional edits
set applied 0
foreach edit $edits {
  set args [lassign $edit number verb]
  if { [catch {
    switch $verb {
      remove_buffer {
        set inst [find_inst [lindex $args 0]]
        if { [is_protected [lindex $args 0]] } {
          error "[lindex $args 0] is a spare cell or metal revision tie"
        }
        if { ![is_buffer $inst] } {
          error "[lindex $args 0] is no buffer"
        }
        foreach iterm [output_iterm $inst] {
          touch_net [[$iterm getNet] getName]
        }
        foreach iterm [input_iterm $inst] {
          touch_net [[$iterm getNet] getName]
        }
        remove_one_buffer $inst
      }
      resize {
        lassign $args name cell
        set inst [find_inst $name]
        if { [is_protected $name] } {
          error "$name is a spare cell or metal revision tie"
        }
        set lib_cell [sta::find_liberty_cell $cell]
        if { $lib_cell eq "NULL" || $lib_cell eq "" } {
          error "no library cell $cell"
        }
        if { ![replace_cell [sta::find_instance $name] $lib_cell] } {
          error "$name cannot become $cell"
        }
        touch_inst $inst
      }
      insert_buffer {
        lassign $args net_name cell name
        if { [$::block findNet $net_name] eq "NULL" } {
          error "no net $net_name"
        }
        set new [insert_buffer -net [sta::find_net $net_name] -buffer_cell [sta::find_liberty_cell $cell] \
          -buffer_name $name -net_name ${name}_net]
        touch_net $net_name
        touch_inst [find_inst [get_full_name $new]]
      }
      connect {
        lassign $args name pin net_name
        set inst [find_inst $name]
        if { [$::block findNet $net_name] eq "NULL" } {
          error "no net $net_name"
        }
        set sta_pin [sta::find_pin $name/$pin]
        if { $sta_pin eq "NULL" || $sta_pin eq "" } {
          error "no pin $name/$pin"
        }
        if { ![connect_pin [sta::find_net $net_name] $sta_pin] } {
          error "cannot connect $name/$pin to $net_name"
        }
        touch_net $net_name
        touch_inst $inst
      }
      disconnect {
        lassign $args name pin
        set inst [find_inst $name]
        set iterm [$inst findITerm $pin]
        if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
          error "$name/$pin is on no net"
        }
        set net_name [[$iterm getNet] getName]
        touch_inst $inst
        disconnect_pin [sta::find_net $net_name] [sta::find_pin $name/$pin]
      }
    }
  } message] } {
    fail "$edits_file:$number: $verb [join $args]: $message"
  }
  incr applied
}
puts "ECO: functional edits $applied"
set after_edits [timing]
report_timing_summary "after functional edits" $after_edits

# With no functional edit the routed input is a valid result on its own, so
# its DEF is kept for the case that the recovery below ends worse.
set input_def [file rootname $::env(ECO_OUTPUT)]_input.def
file delete -force $input_def
if { $applied == 0 } {
  write_def $input_def
}
foreach corner {slow fast} {
  foreach check {setup hold} {
    foreach name {floors targets} {
      dict set $name $corner $check \
        [expr {min([dict get [set $name] $corner $check], [dict get $after_edits $corner $check])}]
    }
  }
}

# FIRM as well, since a legalization moved a spare that was only locked
# around it by one site.
dict for {name state} $protected {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}

set current $after_edits
set rejected {}

# Hold cells
# The flow's own hold buffers (hold*) and the delay cells at the SRAM inputs
# (sram_hold*) are candidates. The SRAM step pads its inputs to 0.25 ns on
# the placement estimate, since sign-off read them up to 0.14 ns worse than
# that; here the wires are extracted, and a path that ends at an SRAM keeps
# ECO_SRAM_HOLD_FLOOR. Those with the most hold to spare beyond their own
# delay go first.
proc hold_spare {in_pin out_pin} {
  set spare 1e3
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -through $out_pin -corner $corner -group_path_count 1]
    if { ![llength $paths] } {
      continue
    }
    set path [lindex $paths 0]
    set endpoint [$::block findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
    set floor [dict get $::floors $corner hold]
    if { $endpoint ne "NULL" && [[$endpoint getMaster] isBlock] } {
      set floor [expr {max($floor, $::sram_hold_floor)}]
    }
    set arrival_in ""
    set arrival_out ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { $pin eq $in_pin } {
        set arrival_in [get_property $point arrival]
      } elseif { $pin eq $out_pin } {
        set arrival_out [get_property $point arrival]
      }
    }
    if { $arrival_in eq "" || $arrival_out eq "" } {
      return -1
    }
    set spare [expr {min($spare, [get_property $path slack] - ($arrival_out - $arrival_in) - $floor)}]
  }
  return $spare
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(sram_)?hold[0-9]+$} $name] || [dict exists $changed_insts $name] || [dict exists $protected $name]
       || ![is_buffer $inst] || [drives_port $inst] || [next_to_protected $inst] } {
    continue
  }
  set in_pin [sta::find_pin $name/[[[lindex [input_iterm $inst] 0] getMTerm] getName]]
  set out_pin [sta::find_pin $name/[[[lindex [output_iterm $inst] 0] getMTerm] getName]]
  set spare [hold_spare $in_pin $out_pin]
  if { $spare > 0 } {
    lappend candidates [list $spare $name]
  }
}
set hold_removed 0
set hold_kept 0
foreach pair [lsort -real -decreasing -index 0 $candidates] {
  set name [lindex $pair 1]
  set inst [$block findInst $name]
  set in_pin [sta::find_pin $name/[[[lindex [input_iterm $inst] 0] getMTerm] getName]]
  set out_pin [sta::find_pin $name/[[[lindex [output_iterm $inst] 0] getMTerm] getName]]
  if { [hold_spare $in_pin $out_pin] <= 0 } {
    continue
  }
  set nets {}
  foreach iterm [concat [input_iterm $inst] [output_iterm $inst]] {
    lappend nets [[$iterm getNet] getName]
  }
  set undo [remove_one_buffer $inst]
  if { [acceptable] } {
    foreach net $nets {
      touch_net $net
    }
    incr hold_removed
  } else {
    restore_buffer $undo $name
    incr hold_kept
  }
}
puts "ECO: removed hold buffers $hold_removed"
puts "ECO: hold buffers kept after a trial $hold_kept"

# Slack, slew and loads of a cell
proc usable {cell} {
  foreach pattern $::dont_use {
    if { [string match $pattern $cell] } {
      return 0
    }
  }
  expr {[sta::find_liberty_cell $cell] ne "NULL" && [sta::find_liberty_cell $cell] ne ""}
}

proc smaller {master lowest} {
  if { ![regexp {^(.*)_([0-9]+)$} $master -> family drive] } {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells ${family}_*] {
    set name [get_name $cell]
    if { [regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> size]
         && $size < $drive && $size >= $lowest && [usable $name] } {
      lappend found [list $size $name]
    }
  }
  lmap pair [lsort -integer -decreasing -unique -index 0 $found] {lindex $pair 1}
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" } {
      incr loads
    }
  }
  return $loads
}

proc output_slew {inst} {
  set worst 0.0
  foreach iterm [output_iterm $inst] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] } {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc hold_slack {inst} {
  set worst 1e30
  foreach iterm [output_iterm $inst] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] } {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc setup_slack {inst} {
  set worst 1e30
  foreach iterm [output_iterm $inst] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" } {
      return 1
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin ne "NULL" && $pin ne "" && [get_property $pin is_clock] } {
      return 1
    }
  }
  regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [[$inst getMaster] getName]
}

# Repair buffers that setup and the limits no longer need
# Setup repair buffers and the design-rule buffers (fanout, load_slew) are
# tried, the most slack first; a trial keeps every slew, load and fanout
# limit. These go before any cell is made smaller, since a buffer less
# saves more than a smaller drive.
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(rebuffer|fanout|load_slew)[0-9]+$} $name] || [dict exists $changed_insts $name]
       || [dict exists $protected $name] || ![is_buffer $inst] || [drives_port $inst] || [next_to_protected $inst] } {
    continue
  }
  set input [lindex [input_iterm $inst] 0]
  set driver_slack 1e30
  foreach iterm [[$input getNet] getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver_slack [setup_slack [$iterm getInst]]
    }
  }
  set slack [expr {min([setup_slack $inst], $driver_slack)}]
  set output [lindex [output_iterm $inst] 0]
  set fanout [expr {[net_loads [$input getNet]] - 1 + [net_loads [$output getNet]]}]
  if { $slack > $setup_floor + $setup_guard + $removal_spare && [hold_slack $inst] > $hold_room
       && $fanout <= $max_fanout } {
    lappend candidates [list $slack $name]
  }
}
set setup_removed 0
set setup_kept 0
foreach pair [lsort -real -decreasing -index 0 $candidates] {
  set name [lindex $pair 1]
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [concat [input_iterm $inst] [output_iterm $inst]] {
    lappend nets [[$iterm getNet] getName]
  }
  set undo [remove_one_buffer $inst]
  if { [acceptable] } {
    foreach net $nets {
      touch_net $net
    }
    incr setup_removed
  } else {
    restore_buffer $undo $name
    incr setup_kept
  }
}
puts "ECO: removed repair buffers $setup_removed"
puts "ECO: repair buffers kept after a trial $setup_kept"

# Setup repair cells
# Repair buffers, splits and gates that repair made larger step down one
# drive at a time while setup keeps its floor, the most slack first. A weak
# driver on a long wire reads far slower at sign-off, where the wires are
# heavier, so no step may take the output slew past the larger of its old
# value and ECO_SIZING_SLEW.
set synth_masters {}
set synth_netlist [setting ECO_SYNTH_NETLIST ""]
if { $synth_netlist ne "" } {
  if { ![file isfile $synth_netlist] } {
    fail "$synth_netlist is missing"
  }
  set stream [open $synth_netlist]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(} $line -> master name] } {
      dict set synth_masters $name $master
    }
  }
  close $stream
  if { ![dict size $synth_masters] } {
    fail "no cell in $synth_netlist"
  }
}

set dont_use [setting DONT_USE_CELLS ""]

# Smaller drives of a cell's family, the next one first





# Registers, clock gates and tree cells keep their size, because a change
# there would reroute clock nets.

set sizing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $changed_insts $name] || [dict exists $protected $name] || [$inst isFixed] || [is_filler $inst]
       || [on_clock $inst] } {
    continue
  }
  set master [[$inst getMaster] getName]
  set lowest ""
  if { [regexp {^(rebuffer|split)[0-9]+$} $name] } {
    set lowest 0
  } elseif { [dict exists $synth_masters $name] && [dict get $synth_masters $name] ne $master
             && [regexp {^(.*)_([0-9]+)$} [dict get $synth_masters $name] -> family size]
             && [string match ${family}_* $master] } {
    set lowest $size
  }
  if { $lowest eq "" } {
    continue
  }
  set slack [setup_slack $inst]
  if { $slack > $setup_floor + $setup_guard + $removal_spare && [hold_slack $inst] > $hold_room } {
    lappend sizing [list $slack $name $lowest]
  }
}
set downsized 0
foreach entry [lsort -real -decreasing -index 0 $sizing] {
  lassign $entry slack name lowest
  set inst [$block findInst $name]
  set original [[$inst getMaster] getName]
  set chosen $original
  set slew_bound [expr {max($sizing_slew, [output_slew $inst])}]
  foreach cell [smaller $original $lowest] {
    replace_cell [sta::find_instance $name] [sta::find_liberty_cell $cell]
    if { [output_slew $inst] > $slew_bound } {
      dict incr rejected "output slew"
      replace_cell [sta::find_instance $name] [sta::find_liberty_cell $chosen]
      break
    }
    if { [acceptable] } {
      set chosen $cell
    } else {
      replace_cell [sta::find_instance $name] [sta::find_liberty_cell $chosen]
      break
    }
  }
  if { $chosen ne $original } {
    touch_inst $inst
    incr downsized
  }
}
puts "ECO: downsized cells $downsized"
dict for {reason count} $rejected {
  puts "ECO: trials rejected for $reason $count"
}

# Restored buffers carry new names, so they count as changed cells.
foreach inst [$block getInsts] {
  if { [string match *_kept* [$inst getName]] } {
    touch_inst $inst
  }
}

# Legalization of the changed cells alone
set locked {}
set origins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set movable [expr {[dict exists $changed_insts $name] && ![dict exists $protected $name]}]
  if { $movable || [$inst getPlacementStatus] ne "PLACED" } {
    if { $movable } {
      dict set origins $name [$inst getOrigin]
    }
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {name origin} $origins {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getOrigin] ne $origin } {
    incr moved
  }
}
puts "ECO: legalized cells $moved of [dict size $origins] changed"
check_placement

# Routing
set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: nets rerouted $destroyed"
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  incr antenna_rounds
}
set_thread_count $stage_threads

# Fill and supplies
filler_placement $filler_masters
global_connect
check_placement

# Results
read_parasitics
set after [timing]
report_timing_summary routed $after

# Mending after the route
# Rerouted nets can take hold below its margin, or a load over its limit,
# where the edits were judged on the old wires. The repairs then act on the
# extracted design, their new cells are legalized with the rest locked, and
# the changed nets are routed again.
proc misses {summary} {
  set found {}
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if { [dict get $summary $corner $check] < [dict get $::targets $corner $check] - 1e-4 } {
        lappend found "$check at $corner"
      }
    }
  }
  foreach limit {slew cap fanout} {
    if { [dict get $summary $limit] > [dict get $::before $limit] } {
      lappend found "max $limit"
    }
  }
  return $found
}

for { set round 1 } { $round <= 2 && [llength [misses $after]] } { incr round } {
  puts "ECO: mend round $round for [join [misses $after] {, }]"
  set touched_nets {}
  set cells_then {}
  foreach inst [$block getInsts] {
    dict set cells_then [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  if { [lsearch -glob [misses $after] "setup at *"] >= 0 } {
    repair_timing -setup -setup_margin [expr {$setup_floor + 0.01}]
  }
  repair_timing -hold -hold_margin [expr {$hold_margin + 0.005}] -setup_margin $setup_floor
  set locked {}
  set mended 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { (![dict exists $cells_then $name] || [dict get $cells_then $name] ne [[$inst getMaster] getName])
         && ![dict exists $protected $name] } {
      touch_inst $inst
      incr mended
      continue
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set destroyed 0
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  set_thread_count $stage_threads
  filler_placement $filler_masters
  global_connect
  check_placement
  read_parasitics
  set after [timing]
  puts "ECO: mend round $round changed $mended cells, rerouted $destroyed nets"
}
lassign [count_cells] cells_after logic_after
report_timing_summary after $after
puts "ECO: cells after $logic_after (with fill $cells_after)"

# Endpoint slacks for the comparison with sign-off
set stream [open [file rootname $::env(ECO_OUTPUT)]_endpoints.tsv w]
foreach corner {slow fast} {
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
      puts $stream [join [list $corner $side [get_full_name [get_property $end endpoint]] \
        [format %.6f [get_property $end slack]]] \t]
    }
  }
}
close $stream

# Protected cells as they came
set protected_changed {}
dict for {name state} $protected {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend protected_changed "$name removed"
    continue
  }
  lassign $state master origin status dont_touch
  if { [[$inst getMaster] getName] ne $master } {
    lappend protected_changed "$name resized"
  }
  if { [$inst getOrigin] ne $origin } {
    lappend protected_changed "$name moved"
  }
  $inst setPlacementStatus $status
  $inst setDoNotTouch $dont_touch
}
puts "ECO: protected cells changed [llength $protected_changed] of [dict size $protected]"

# The router's report is empty when it is clean, so a report with text but
# no violation in it is taken as unread rather than as zero.
set drc_report [file rootname $::env(ECO_DRC_REPORT)]_check.rpt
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
puts "ECO: router DRC violations $drc_count"
puts "ECO: antenna repair rounds $antenna_rounds"
puts "ECO: minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]"

# The database is written only when the result holds. Without functional
# edits a result that fails gives way to the routed input, which the stage
# leaves as it came.
set failures [misses $after]
if { $drc_count > 0 } {
  lappend failures "$drc_count DRC violations"
}
lappend failures {*}$protected_changed
if { [llength $failures] } {
  write_db [file rootname $::env(ECO_OUTPUT)]_failed.odb
  if { [file isfile $input_def] } {
    puts "ECO: recovery refused, fails [join $failures {, }]; the routed input is kept, the refused result is in [file rootname $::env(ECO_OUTPUT)]_failed.odb"
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    file copy -force $input_def $::env(ECO_DEF)
    exit 0
  }
  fail "not written, fails [join $failures {, }]; the result is in [file rootname $::env(ECO_OUTPUT)]_failed.odb"
}
write_db $::env(ECO_OUTPUT)
write_def $::env(ECO_DEF)

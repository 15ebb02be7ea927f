# Constraints again, behind the built tree

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement

# Root fanout
#
# The tree builder may hang every leaf buffer of a small tree straight on
# the clock port's net (axi_clk once had 19), past the kit's fanout limit
# of 8. The leaves are then split by position into groups of at most eight,
# each behind a buffer of the leaves' own cell placed at the group's middle.
foreach clock_port {clk axi_clk} {
  set root [get_nets -of_objects [get_ports $clock_port]]
  set loads [get_pins -quiet -of_objects $root -filter "direction == input"]
  set count [llength $loads]
  if { $count <= 8 } {
    continue
  }
  set placed {}
  foreach pin $loads {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $pin [[$inst getMaster] getName]]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group] / 1000.0}]
    insert_buffer -buffer_cell [lindex $group 0 3] -load_pins [lmap entry $group {lindex $entry 2}] \
      -location [list $x $y] -buffer_name clock_root_$clock_port -net_name clock_root_$clock_port
  }
  puts "Root fanout: $clock_port had $count loads, now $groups buffers of up to $size"
}
estimate_parasitics -placement

# Tree arrival
#
# The chip times its neighbours against the block's mean clock insertion,
# which the design review (row SG-4) holds within 50 ps of release 1.2's at
# the slow and fast corners. Where CLOCK_ARRIVAL_REFERENCE names release
# 1.2's figures (the base), a clock whose mean arrival at the slow corner
# comes out earlier than release 1.2's gets delay cells at its root, ahead
# of its tree, until it meets it; one that comes out later gets none, so the
# tree settings aim at an early tree. A cell at the root moves every
# register of its clock alike, so the skew and the port reference pins
# chosen above hold. The arrival is the placement estimate's, which read clk
# 45 ps later and axi_clk 26 ps earlier than the sign-off extraction of the
# same layout.
#
# Without the reference (derivative B), axi_clk alone is brought to clk's
# mean arrival: it is timed with clk as one system, but its tree holds 145
# registers against 7,500 and comes out about 1 ns earlier.
proc root_delay { clock target } {
  # The cells stand at the middle of the port net's loads, so that the port
  # still drives the wire to the tree and each cell a short one.
  set root [get_nets -of_objects [get_ports $clock]]
  set loads [get_pins -quiet -of_objects $root -filter "direction == input"]
  if { ![llength $loads] } {
    utl::error FLW 66 "Tree arrival: the net of $clock drives no pin."
  }
  set sum_x 0
  set sum_y 0
  foreach pin $loads {
    lassign [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$sum_x / double([llength $loads] * $dbu)}] [expr {$sum_y / double([llength $loads] * $dbu)}]]
  # Cells from the longest delay to the shortest: each is added while the
  # mean stays at or below the aim, and the shortest also where it passes
  # the aim by less than the mean was short of it, so the mean ends within
  # half the shortest cell's delay of the aim.
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
  set now [mean_clock_arrival $clock slow]
  set inserted 0
  foreach cell $cells {
    while { $inserted < 24 && $now < [uplevel #0 $target] } {
      set aim [uplevel #0 $target]
      set trial [insert_buffer -net [get_nets -of_objects [get_ports $clock]] -buffer_cell $cell \
        -location $location -buffer_name clock_balance -net_name clock_balance]
      estimate_parasitics -placement
      set reached [mean_clock_arrival $clock slow]
      if { $reached > $aim && ($cell ne [lindex $cells end] || $reached - $aim >= $aim - $now) } {
        remove_buffers $trial
        estimate_parasitics -placement
        break
      }
      set now $reached
      incr inserted
    }
  }
  puts [format "Tree arrival: %d delay cells on %s, mean arrival %.3f ns at the slow corner, aim %.3f ns" \
    $inserted $clock $now [uplevel #0 $target]]
}

set reference [expr {[info exists ::env(CLOCK_ARRIVAL_REFERENCE)] ? $::env(CLOCK_ARRIVAL_REFERENCE) : ""}]
if { $reference ne "" } {
  set stream [open $reference]
  set text [read $stream]
  close $stream
  foreach clock {clk axi_clk} {
    if { ![regexp "\"$clock slow_1p08V_125C\": (\[0-9.\]+)" $text -> ::arrival_aim($clock)] } {
      utl::error FLW 67 "Tree arrival: $reference has no slow-corner figure for $clock."
    }
    root_delay $clock "set ::arrival_aim($clock)"
  }
} else {
  root_delay axi_clk {mean_clock_arrival clk slow}
}
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper
source [file join [file dirname [info script]] sram_hold.tcl]
source [file join [file dirname [info script]] sram_pins.tcl]

source [file join [file dirname [info script]] keepout_legalize.tcl]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

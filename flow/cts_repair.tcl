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

# Tree balance
#
# axi_clk is timed with clk as one system, but its tree holds 145 registers
# against 7,500 and comes out about 1 ns earlier. Its root gets delay cells,
# the longest first, until the mean arrivals at the slow corner meet. A cell
# that makes axi_clk later than clk is taken out and the next shorter one is
# tried, so the gap ends within the shortest step. Every axi_clk register
# moves by the same amount, so the reference pins chosen above still hold.
proc clock_gap {} {
  expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}
}
set axi_root [get_nets -of_objects [get_ports axi_clk]]
set gap [clock_gap]
set inserted 0
foreach balance_cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
  while { $inserted < 12 && $gap > 0.02 } {
    set balance [insert_buffer -net $axi_root -buffer_cell $balance_cell -buffer_name clock_balance]
    estimate_parasitics -placement
    set new_gap [clock_gap]
    if { $new_gap < -0.02 } {
      remove_buffers $balance
      estimate_parasitics -placement
      break
    }
    set gap $new_gap
    incr inserted
  }
}
puts [format "Tree balance: %d delay cells on axi_clk, clk - axi_clk mean arrival %.3f ns" $inserted $gap]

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

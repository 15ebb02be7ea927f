# Constraints again, behind the built tree

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] corner_rc.tcl]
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

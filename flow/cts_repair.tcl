# Constraints again, behind the built tree

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree balance
#
# axi_clk is timed with clk as one system, but its tree holds 145 registers
# against 7,500 and comes out about 1.5 ns earlier. Its root gets delay cells
# until the mean arrivals at the slow corner meet. Every axi_clk register
# moves by the same amount, so the reference pins chosen above still hold.
set balance_cell sg13g2_dlygate4sd3_1
set axi_root [get_nets -of_objects [get_ports axi_clk]]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
set step 0
set inserted 0
while { $inserted < 12 && ($inserted == 0 ? $gap > 0.1 : $gap > $step / 2) } {
  insert_buffer -net $axi_root -buffer_cell $balance_cell -buffer_name clock_balance
  estimate_parasitics -placement
  set new_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  set step [expr {$gap - $new_gap}]
  set gap $new_gap
  incr inserted
}
puts [format "Tree balance: %d delay cells on axi_clk, clk - axi_clk mean arrival %.3f ns" $inserted $gap]

# Setup and hold at both corners
repair_timing_helper
source [file join [file dirname [info script]] sram_pins.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

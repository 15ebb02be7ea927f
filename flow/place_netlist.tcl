# Placed netlist and match loop slack

write_verilog $::env(RESULTS_DIR)/3_place.v

# The winner list closes a single-cycle loop through the claim bits, so its
# slack is kept apart from the rest of the clk group.
set list_registers [get_cells -quiet {u_match.list_*}]
set stream [open $::env(REPORTS_DIR)/3_match_loop.rpt w]
if { [llength $list_registers] == 0 } {
  puts $stream "match loop: no winner list registers found"
} else {
  foreach direction {from to} {
    set path [find_timing_paths -path_delay max -$direction $list_registers]
    if { [llength $path] == 0 } {
      puts $stream "match loop $direction winner list: no path"
      continue
    }
    set path [lindex $path 0]
    puts $stream [format "match loop %s winner list: slack %.3f ns, %s -> %s" $direction \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $stream

# Keep-outs soft again, placed netlist and match loop slack

if { [info exists ::soft_keepouts] } {
  set block [ord::get_db_block]
  foreach keepout $::soft_keepouts {
    lassign $keepout corners hard
    odb::dbBlockage_destroy $hard
    set blockage [odb::dbBlockage_create $block {*}$corners]
    $blockage setSoft
  }
  puts "Placement: [llength $::soft_keepouts] keep-outs soft again"
}

# The scan port buffers come after the grid, so their supply pins are joined here.
global_connect

write_verilog $::env(RESULTS_DIR)/3_place.v

# The winner list closes a single-cycle loop through the claim bits, so its
# slack is kept apart from the rest of the clk group.
set list_registers [get_cells -quiet {u_match.list_*}]
set stream [open $::env(REPORTS_DIR)/3_match_loop.rpt w]
if { [llength $list_registers] == 0 } {
  puts $stream "match loop: no winner list registers found"
} else {
  set list_inputs [get_pins -of_objects $list_registers -filter "direction == input && name == D"]
  foreach {label options} [list \
    "from winner list" [list -from $list_registers] \
    "into winner list" [list -to $list_inputs] \
    "winner list loop" [list -from $list_registers -to $list_inputs]] {
    set path [find_timing_paths -path_delay max {*}$options]
    if { [llength $path] == 0 } {
      puts $stream "match loop, $label: no path"
      continue
    }
    set path [lindex $path 0]
    puts $stream [format "match loop, %s: slack %.3f ns, %s -> %s" $label \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $stream

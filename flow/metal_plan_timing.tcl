# Timing of a metal fix's plan before routing, one corner and speed grade a session
#
# Every wire is estimated from placement, in the start layout and in the
# patched one alike, so that the difference shows what the new loads cost.
# The estimate reads setup worse than extraction does, so its absolute
# slack is a floor, not the sign-off figure.

foreach variable {PLAN_DB PLAN_LIBS PLAN_CORNER PLAN_SDC PLAN_TABLE PLAN_STARTS PLAN_ENDS TRP_GRADE} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "ERROR plan timing: $variable is not set"
    exit 1
  }
}

foreach lib $::env(PLAN_LIBS) {
  read_liberty $lib
}
read_db $::env(PLAN_DB)

# Wires of the corner, scaled as the flow does (flow/corner_rc.tcl)
set scale [dict get {slow 1.12 fast 0.88} $::env(PLAN_CORNER)]
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
  if { [regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command capacitance] } {
    {*}[regsub -- {-capacitance\s+\S+} [string trim $line] "-capacitance [expr {$capacitance * $scale}]"]
  }
}
close $stream

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(PLAN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# One line a start or end group: the worst setup and hold slack through it
set side [expr {$::env(PLAN_CORNER) eq "slow" ? "max" : "min"}]
set table [open $::env(PLAN_TABLE) w]
puts $table "# [file tail $::env(PLAN_DB)] $::env(PLAN_CORNER) grade $::env(TRP_GRADE), placement estimate, $side"
foreach {label pattern} $::env(PLAN_STARTS) {
  set pins [get_pins -quiet $pattern]
  if { [llength $pins] == 0 } {
    puts "ERROR plan timing: no pin matches $pattern"
    exit 1
  }
  set paths [find_timing_paths -from $pins -path_delay $side -group_path_count 1]
  puts $table [format "from %-18s %8.3f" $label [get_property [lindex $paths 0] slack]]
}
foreach {label pattern} $::env(PLAN_ENDS) {
  set pins [get_pins -quiet $pattern]
  if { [llength $pins] == 0 } {
    puts "ERROR plan timing: no pin matches $pattern"
    exit 1
  }
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
  puts $table [format "to   %-18s %8.3f" $label [get_property [lindex $paths 0] slack]]
}
# Flops of the used-spare list, where the patched layout has them
if { [info exists ::env(PLAN_SPARES)] && $::env(PLAN_SPARES) ne "" } {
  set stream [open $::env(PLAN_SPARES)]
  foreach line [split [read $stream] \n] {
    if { ![regexp {^(spare_g\d+_flop_\d+),(\S+)} $line -> instance function] } {
      continue
    }
    set pin [get_pins -quiet $instance/D]
    if { $pin eq "" } {
      puts "ERROR plan timing: no flop $instance"
      exit 1
    }
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    set into [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    set paths [find_timing_paths -from [get_pins $instance/CLK] -path_delay $side -group_path_count 1]
    set out [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    puts $table [format "flop %-18s %8s %8s" $function $into $out]
  }
  close $stream
}
close $table
puts "PLAN TIMING: [file tail $::env(PLAN_TABLE)] written"

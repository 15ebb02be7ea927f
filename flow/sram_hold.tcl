# Hold into the SRAM inputs
#
# The macros ask for about 0.34 ns of hold at the fast corner, at the end of
# long nets, and sign-off read these inputs up to 0.14 ns worse than the
# placement estimate here (runs L13, S1 and S2), where no flop came within
# 0.1 ns. So each macro input with less than 0.25 ns of hold gets delay cells
# at its pin, one a round, as long as its setup keeps 1 ns.
set hold_target 0.25
set setup_room 1.0
set hold_cell sg13g2_dlygate4sd1_1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set padded 0
for { set round 0 } { $round < 4 } { incr round } {
  set short {}
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { [$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
      if { [get_property $pin is_clock] } {
        continue
      }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if { ![string is double -strict $hold] || ![string is double -strict $setup] } {
        continue
      }
      if { $hold < $hold_target && $setup > $setup_room } {
        lappend short $iterm $pin
      }
    }
  }
  if { ![llength $short] } {
    break
  }
  foreach {iterm pin} $short {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -load_pins [get_full_name $pin] -buffer_cell $hold_cell -location [list $x $y] \
      -buffer_name sram_hold -net_name sram_hold
    incr padded
  }
  estimate_parasitics -placement
}
puts "SRAM hold: $padded delay cells in $round rounds, [llength $short] inputs still under $hold_target ns"

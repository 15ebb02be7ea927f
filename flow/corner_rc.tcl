# Wire estimates for each corner
#
# Sign-off extracts the slow corner at 1.12 and the fast corner at 0.88 times
# the rules' nominal capacitance, while the platform's estimate is nominal at
# both. The platform's capacitances are scaled here in the same way, so that
# repairs see the fast corner's early wires and the slow corner's late ones.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $stream] \n]
close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command capacitance] } {
      continue
    }
    set scaled [expr {$capacitance * $scale}]
    {*}[regsub -- {-capacitance\s+\S+} [string trim $line] "-capacitance $scaled"] -corner $corner
  }
}

# Placed design checks: constraints, macros and supply pins

set ::failures 0
proc check { ok text } {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if { !$ok } {
    incr ::failures
  }
}

# Design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if { [info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne "" } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
#
# A name that matches nothing is only a warning to the timer, so the
# messages of the SDC read are kept and searched for it.
utl::teeStringBegin
set sdc_error [catch { read_sdc $::env(CHECK_SDC) } sdc_message]
set sdc_log [utl::teeStringEnd]
check [expr {!$sdc_error}] "constraints read: [file tail $::env(CHECK_SDC)] [expr {$sdc_error ? $sdc_message : {}}]"
set unmatched [regexp -all -line -inline {^.*(not found|matches nothing|no match).*$} $sdc_log]
check [expr {[llength $unmatched] == 0}] "every constraint matches an object: [llength $unmatched] that match nothing"
foreach line [lrange $unmatched 0 9] {
  puts "      $line"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set unconstrained 0
if { [regexp {(\d+) unconstrained endpoint} $setup_log -> count] } {
  set unconstrained $count
}
check [expr {$unconstrained == 0}] "every endpoint constrained: $unconstrained unconstrained"

# Macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
check [expr {[llength $macros] > 0}] "macros found: [llength $macros]"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  check [expr {$status in {FIRM FIXED LOCKED}}] "$name fixed: $status"
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
                     && [$box xMax] % $grid == 0 && [$box yMax] % $grid == 0}]
  check $on_grid [format "%s on the %.3f um grid: (%.3f, %.3f)" $name [expr {double($grid) / $dbu}] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  check $inside "$name inside the core"
}
set overlaps 0
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "      [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "macros overlap nothing: $overlaps overlaps"

# Standard cells
utl::teeStringBegin
set placement_error [catch { check_placement -verbose } placement_message]
set placement_log [utl::teeStringEnd]
check [expr {!$placement_error}] "cell placement legal [expr {$placement_error ? $placement_message : {}}]"

# Supply pins
set expected {POWER VDD GROUND VSS}
set loose 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ne [dict get $expected $type] } {
      if { $loose < 10 } {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
      incr loose
    }
  }
}
check [expr {$supply_pins > 0 && $loose == 0}] "every supply pin on VDD or VSS: $loose of $supply_pins off"
foreach net {VDD VSS} {
  set grid_error [catch { check_power_grid -net $net } grid_message]
  check [expr {!$grid_error}] "power grid $net connected [expr {$grid_error ? $grid_message : {}}]"
}

if { $::failures > 0 } {
  puts "Placed checks: $::failures failed"
  exit 1
}
puts "Placed checks: all passed"

# Power of the final layout at the typical corner, from a simulation's activity

proc fail {message} {
    puts "FAIL power: $message"
    exit 1
}

foreach variable {POWER_LEFS POWER_LIBS POWER_DESIGN POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_SCOPE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach path [list $::env(POWER_DESIGN) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY) \
                  {*}$::env(POWER_LEFS) {*}$::env(POWER_LIBS)] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

# Every read below stops the session on its first error, since a design or
# activity read in part would still give a power figure.
proc checked {args} {
    if {[catch {uplevel 1 $args} message]} {
        fail "[lindex $args 0] failed: $message"
    }
    return $message
}

# Design, parasitics and constraints after the tree
foreach lef $::env(POWER_LEFS) {
    checked read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    checked read_liberty $lib
}
set design $::env(POWER_DESIGN)
if {[string match *.def $design]} {
    checked read_def $design
} else {
    checked read_verilog $design
    checked link_design sitges_trp
}
checked read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
checked read_sdc $::env(POWER_SDC)
checked set_propagated_clock [all_clocks]

# Activity
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
switch -glob -- $activity {
    *.vcd { checked read_vcd -scope $scope $activity }
    *.saif { checked read_saif -scope $scope $activity }
    default { fail "$activity is neither a VCD nor a SAIF file" }
}

report_power -digits 4

# Instance groups
#
# The clock network is every clock gate and the buffers that the tree
# builder and the clock balance put in. Fill, decap and antenna cells only
# leak, and are kept apart so that the groups add up to the total.
proc power_group {name cell} {
    switch -regexp -- $cell {
        {^RM_IHPSG13_} { return sram }
        {^sg13g2_s?df} { return flop }
        {^sg13g2_s?lgcp} { return clock }
        {^sg13g2_(fill|decap|antenna)} { return physical }
    }
    if {[regexp {^(clkbuf|clkload|clock_balance)} $name]} {
        return clock
    }
    return logic
}

set group_titles {
    flop     "Flip-flops"
    clock    "Clock network (gates and tree buffers)"
    sram     "SRAM macros"
    logic    "Other combinational"
    physical "Fill, decap and antenna cells"
}
# The instance table, if asked for, has the columns of the sign-off's own.
set table ""
if {[info exists ::env(POWER_TABLE)] && $::env(POWER_TABLE) ne ""} {
    set table [open $::env(POWER_TABLE) w]
    puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
}
set scene [sta::cmd_scene]
set totals {}
set units {}
set counts {}
set pins 0
set annotated 0
set sources {}
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    set cell [get_property $instance ref_name]
    if {[$instance liberty_cell] eq "NULL"} {
        fail "instance $name of $cell has no Liberty cell"
    }
    set group [power_group $name $cell]
    set power [sta::instance_power $instance $scene]
    if {[llength $power] != 4} {
        fail "no power for instance $name"
    }
    lassign $power internal switching leakage total
    if {$table ne ""} {
        puts $table [join [list $name $cell {*}$power] \t]
    }
    dict incr counts $group
    foreach {key value} [list internal $internal switching $switching leakage $leakage total $total] {
        if {[dict exists $totals $group $key]} {
            set value [expr {[dict get $totals $group $key] + $value}]
        }
        dict set totals $group $key $value
    }
    if {![regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        set unit "(no unit)"
    }
    if {[dict exists $units $unit]} {
        set total [expr {[dict get $units $unit] + $total}]
    }
    dict set units $unit $total

    # Signal pins and the source of their activity
    #
    # Pins on the free-running clock trees report the clock as their source,
    # although the dump names them too, so they are counted apart and not as
    # annotated.
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set source [lindex [get_property $pin activity] 2]
        dict incr sources $source
        if {$source in {vcd saif}} {
            incr annotated
        }
    }
}

if {$table ne ""} {
    close $table
}

# Tables
set sum 0.0
foreach {group title} $group_titles {
    if {[dict exists $totals $group]} {
        set sum [expr {$sum + [dict get $totals $group total]}]
    }
}
puts ""
puts [format "%-22s %7s %10s %10s %10s %10s %6s  %s" Group Cells "Int mW" "Sw mW" "Leak mW" "Total mW" Share Title]
foreach {group title} $group_titles {
    if {![dict exists $totals $group]} {
        set values {0.0 0.0 0.0 0.0}
        set count 0
    } else {
        set values [lmap key {internal switching leakage total} {dict get $totals $group $key}]
        set count [dict get $counts $group]
    }
    lassign $values internal switching leakage total
    puts [format "FIGURE group %-9s %7d %10.4f %10.4f %10.4f %10.4f %5.1f%%  %s" $group $count \
              [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
              [expr {$total * 1e3}] [expr {$sum > 0 ? 100.0 * $total / $sum : 0.0}] $title]
}
puts [format "FIGURE total_mw %.4f" [expr {$sum * 1e3}]]
set design_total [lindex [sta::design_power $scene] 3]
puts [format "FIGURE design_total_mw %.4f" [expr {$design_total * 1e3}]]

puts ""
puts [format "%-28s %10s %6s" Unit "Total mW" Share]
foreach unit [lsort [dict keys $units]] {
    set total [dict get $units $unit]
    puts [format "FIGURE unit %-22s %10.4f %5.1f%%" $unit [expr {$total * 1e3}] \
              [expr {$sum > 0 ? 100.0 * $total / $sum : 0.0}]]
}

puts ""
dict for {source count} $sources {
    puts [format "FIGURE pins_%s %d" [string map {" " _} $source] $count]
}
set share [expr {$pins ? double($annotated) / $pins : 0.0}]
puts [format "FIGURE pins %d" $pins]
puts [format "FIGURE pins_annotated %d" $annotated]
puts [format "FIGURE annotated_share %.4f" $share]

if {$pins == 0} {
    fail "no signal pin found"
}
# A pin that the activity does not name gets a guessed activity, so the
# figures hold only while nearly all of them are named.
if {$share < 0.95} {
    fail [format "%.2f%% of the pins annotated from %s, at least 95%% needed" \
              [expr {100.0 * $share}] [file tail $activity]]
}
if {abs($sum - $design_total) > 1e-4 * $design_total + 1e-9} {
    fail [format "the groups add up to %.4f mW, the design to %.4f mW" [expr {$sum * 1e3}] [expr {$design_total * 1e3}]]
}
puts [format "PASS power: %.4f mW, %.2f%% of %d pins annotated" [expr {$sum * 1e3}] [expr {100.0 * $share}] $pins]

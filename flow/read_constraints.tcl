# Worst slacks of one mode, from the final layout or from the hand-off netlist and constraints

foreach variable {VIEWS_KIND VIEWS_MODE VIEWS_LEFS VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_TABLE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "read_constraints: $variable is not set"
    }
}
set kind $::env(VIEWS_KIND)
set mode $::env(VIEWS_MODE)
if {$kind eq "reference"} {
    set inputs [list VIEWS_DEF]
} elseif {$kind eq "views"} {
    set inputs [list VIEWS_NETLIST VIEWS_REFERENCE]
} else {
    error "read_constraints: unknown kind '$kind'"
}
foreach variable $inputs {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        error "read_constraints: $variable names no file"
    }
}
foreach path [list $::env(VIEWS_SPEF) $::env(VIEWS_SDC) {*}$::env(VIEWS_LEFS) {*}$::env(VIEWS_LIBS)] {
    if {![file isfile $path]} {
        error "read_constraints: $path is missing"
    }
}

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}

# The reference applies the project's constraints after the tree, as the
# constraint views were written. The views session reads only what was
# handed off, whose constraints propagate the clocks themselves.
if {$kind eq "reference"} {
    read_def $::env(VIEWS_DEF)
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_verilog $::env(VIEWS_NETLIST)
    link_design sitges_trp
    read_spef $::env(VIEWS_SPEF)
    read_sdc $::env(VIEWS_SDC)
}

# Worst path of every group
set slacks {}
foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        dict set slacks [list $delay [get_full_name [get_property $end endpoint]]] [get_property $end slack]
    }
}
if {![dict size $slacks]} {
    error "read_constraints: no timed path in mode $mode"
}
set stream [open $::env(VIEWS_TABLE) w]
dict for {key slack} $slacks {
    puts $stream [list {*}$key [format %.6f $slack]]
}
close $stream
if {$kind eq "reference"} {
    exit
}

# Against the reference
#
# write_sdc keeps four decimals, so 1 ps covers its rounding of every
# budget and latency.
set stream [open $::env(VIEWS_REFERENCE)]
set reference {}
foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
        error "read_constraints: unparsed line '$line' in $::env(VIEWS_REFERENCE)"
    }
    dict set reference [lrange $line 0 1] [lindex $line 2]
}
close $stream
set failures 0
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $slacks]]] {
    if {![dict exists $reference $key] || ![dict exists $slacks $key]} {
        puts "FAIL $mode worst path: $key is the worst of its group on one side only"
        incr failures
        continue
    }
    set expected [dict get $reference $key]
    set found [dict get $slacks $key]
    if {abs($found - $expected) > 0.001} {
        puts "FAIL $mode worst path: $key slack [format %.4f $found] ns, reference [format %.4f $expected] ns"
        incr failures
    }
}
if {$failures} {
    puts "FAIL $mode constraints: $failures of [dict size $reference] worst paths differ from the final layout's"
    exit 1
}
puts "PASS $mode constraints: [dict size $slacks] worst paths as in the final layout\
    (setup [format %.3f [tcl::mathfunc::min {*}[lmap {key slack} $slacks {expr {[lindex $key 0] eq "max" ? $slack : [continue]}}]]] ns,\
    hold [format %.3f [tcl::mathfunc::min {*}[lmap {key slack} $slacks {expr {[lindex $key 0] eq "min" ? $slack : [continue]}}]]] ns)"

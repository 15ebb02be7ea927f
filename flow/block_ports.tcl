# Port arcs, clock insertion and clock crossings of the routed sitges_trp at one corner

foreach variable {VIEWS_DEF VIEWS_LEFS VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_TABLE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "block_ports: $variable is not set"
    }
}
foreach path [list $::env(VIEWS_DEF) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) {*}$::env(VIEWS_LEFS) {*}$::env(VIEWS_LIBS)] {
    if {![file isfile $path]} {
        error "block_ports: $path is missing"
    }
}

# Design and parasitics
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# Constraints as the timing models were written from them
set ::env(SIGNOFF_MODE) func
set ::env(BLOCK_VIEWS) 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set partial $::env(VIEWS_TABLE).partial
set arcs_table [open $partial w]
puts $arcs_table "source def $::env(VIEWS_DEF)"
puts $arcs_table "source parasitics $::env(VIEWS_SPEF)"

source [file join [file dirname [info script]] port_arcs.tcl]

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "block_ports: $what is '$value'"
    }
    return $value
}

# Clock insertion
#
# Insertion is the arrival of the clock's rising edge at a register's clock
# pin, late as setup sees it and early as hold does. The SRAM clock pins are
# counted apart from the registers.
set memory_pins {}
foreach cell [get_cells -quiet -filter "is_memory" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        foreach clock [get_property $pin clocks] {
            dict lappend memory_pins [get_name $clock] $pin
        }
    }
}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set groups [list registers [all_registers -clock $clock -clock_pins -edge_triggered]]
    if {[dict exists $memory_pins $clock_name]} {
        lappend groups memories [dict get $memory_pins $clock_name]
    }
    foreach {group pins} $groups {
        foreach {side property} {late arrival_max_rise early arrival_min_rise} {
            set times [lmap pin $pins {number [get_property $pin $property] "$property of [get_full_name $pin]"}]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            write_record [list insertion $clock_name $group $side [llength $times] \
                [format %.6f [tcl::mathfunc::min {*}$times]] [format %.6f $mean] [format %.6f [tcl::mathfunc::max {*}$times]]]
        }
    }
}

# Clock crossings
#
# Worst register-to-register paths between the two clocks, with the
# constraints' uncertainty. Paths to output ports have their own budgets and
# are left out.
foreach launch [all_clocks] {
    set launch_name [get_name $launch]
    set starts [all_registers -clock $launch -clock_pins]
    if {[dict exists $memory_pins $launch_name]} {
        lappend starts {*}[dict get $memory_pins $launch_name]
    }
    foreach capture [all_clocks] {
        set capture_name [get_name $capture]
        if {$capture_name eq $launch_name} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -from $starts -to $capture -path_delay $delay \
                -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
            foreach end $ends {
                set endpoint [get_property $end endpoint]
                if {[get_property $endpoint is_port]} {
                    continue
                }
                write_record [list crossing $check $launch_name $capture_name [format %.6f [get_property $end slack]] \
                    [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]
                break
            }
        }
    }
}

# Block arcs
write_port_arcs
close $arcs_table
file rename -force $partial $::env(VIEWS_TABLE)

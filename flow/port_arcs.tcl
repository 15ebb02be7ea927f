# Port arcs of sitges_trp, shared by the model and the block sessions

proc write_record {fields} {
    puts $::arcs_table [join $fields " "]
}

# A timing model states its arcs from an ideal clock edge at the pin and
# without uncertainty, so both are set that way here. The max_delay on the
# reset ports bounds their wiring only and no model carries it. It is taken
# off so that the resets show their recovery and setup arcs against the
# clocks, which is what a model gives them.
proc write_port_arcs {} {
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    unset_path_exceptions -setup -from [get_ports {rst_n axi_rst_n}]

    # Port loads
    foreach port [concat [all_inputs] [all_outputs]] {
        set net [get_nets -of_objects $port]
        write_record [list capacitance [get_full_name $port] [format %.6f [get_property $net capacitance]]]
    }

    # Inputs
    #
    # Each input is launched by the clock that captures it, so a setup check
    # spans exactly one period of that clock and a hold check none.
    set data_inputs [all_inputs -no_clocks]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set period [get_property $clock period]
        set_input_delay 0 -clock $clock $data_inputs
        foreach port $data_inputs {
            set name [get_full_name $port]
            set slacks [lmap end [find_timing_paths -from $port -to $clock -path_delay max] {get_property $end slack}]
            if {[llength $slacks]} {
                write_record [list setup $name $clock_name [format %.6f [expr {$period - [tcl::mathfunc::min {*}$slacks]}]]]
            }
            set slacks [lmap end [find_timing_paths -from $port -to $clock -path_delay min] {get_property $end slack}]
            if {[llength $slacks]} {
                write_record [list hold $name $clock_name [format %.6f [expr {-[tcl::mathfunc::min {*}$slacks]}]]]
            }
        }
    }

    # Outputs
    #
    # With a zero output delay on the launching clock, the arrival at the
    # port is the clock-to-output time, late on the setup check and early on
    # hold.
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set_output_delay 0 -clock $clock [all_outputs]
        foreach port [all_outputs] {
            set name [get_full_name $port]
            foreach {kind delay edge pick} {
                output_max_rise max -rise_to max
                output_max_fall max -fall_to max
                output_min_rise min -rise_to min
                output_min_fall min -fall_to min
            } {
                set arrivals [lmap end [find_timing_paths -from $clock $edge $port -path_delay $delay] {get_property $end arrival}]
                if {[llength $arrivals]} {
                    write_record [list $kind $name $clock_name [format %.6f [tcl::mathfunc::$pick {*}$arrivals]]]
                }
            }
        }
    }
}

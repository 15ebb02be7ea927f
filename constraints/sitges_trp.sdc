# Sitges-TRP timing constraints, modes func and scan_shift, speed grades 143 and 154

# Sign-off sets SIGNOFF_MODE. Without it the flow gets func with scan_en left
# free, so that the shift paths are timed and take part in hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func scan_shift flow}} {
    error "sitges_trp.sdc: unknown mode '$mode'"
}

# Speed grades: 143 is the 142.9 MHz part, 154 the 153.8 MHz part. One
# layout serves both and is closed at 154, which is therefore the default.
# Sign-off names the grade of each run.
if {[info exists ::TRP_GRADE]} {
    set grade $::TRP_GRADE
} elseif {[info exists ::env(TRP_GRADE)]} {
    set grade $::env(TRP_GRADE)
} else {
    set grade 154
}
switch -- $grade {
    143 {
        set clk_period 7.0
    }
    154 {
        set clk_period 6.5
    }
    default {
        error "sitges_trp.sdc: unknown speed grade '$grade'"
    }
}

# axi_clk is clk divided by two
set axi_clk_period [expr {2 * $clk_period}]
if {$mode eq "scan_shift"} {
    set clk_period 40.0
    set axi_clk_period 40.0
}

# Clocks
# axi_clk is divided from the root of clk outside the block, so the two are
# timed as one synchronous system with no groups or false paths between them.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "scan_shift"} {
    # Shift mode: every scan flop takes its scan input and the reset
    # synchronizers are held released.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Functional operation: the reset synchronizers run normally.
    set_case_analysis 0 [get_ports scan_mode]
    if {$mode eq "func"} {
        # Functional operation: no flop takes its scan input. The flow leaves
        # this out so that it also repairs hold on the shift paths.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Drivers and loads
# The block's timing views are written without the input drivers, because a
# timing model counts each port's driving cell into every arc.
if {![info exists ::env(BLOCK_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_clk}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [get_ports {raw_out[*]}]
set_load 0.010 [get_ports -filter "direction == output && name !~ raw_out*" *]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set axi_clk_reference [at_mean_arrival axi_clk]

proc set_port_budget {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0.0 $outputs
    }
}

set shift [expr {$mode eq "scan_shift"}]

# clk: descriptor links
set_port_budget $clk_reference [expr {$shift ? 10.0 : 2.8}] \
    [get_ports {up_valid up_data[*] lo_valid lo_data[*]}] \
    [get_ports {up_ready lo_ready}]

# clk: valve port
set_port_budget $clk_reference [expr {$shift ? 10.0 : 3.2}] \
    [get_ports valve_ready] \
    [get_ports {valve_valid valve_data[*]}]

# clk: raw-line bus
set_port_budget $clk_reference [expr {$shift ? 10.0 : 3.5}] \
    [get_ports {raw_in[*]}] \
    [get_ports {raw_out[*]}]

# clk: scan ports
set_port_budget $clk_reference [expr {$shift ? 10.0 : 3.5}] \
    [get_ports {scan_en scan_mode scan_in[*]}] \
    [get_ports {scan_out[*]}]

# axi_clk: AXI4-Lite slave
set_port_budget $axi_clk_reference [expr {$shift ? 10.0 : 6.3}] \
    [get_ports -filter "direction == input" s_axi_*] \
    [get_ports -filter "direction == output" s_axi_*]

# Resets
# rst_n and axi_rst_n are asynchronous. Assertion clears the flops at once and
# release passes the two-flop synchronizer of each domain, so no clock edge
# times them. The input delay only names their clocks (a budget in scan_shift).
set_port_budget $clk_reference [expr {$shift ? 10.0 : 0.0}] [get_ports rst_n] {}
set_port_budget $axi_clk_reference [expr {$shift ? 10.0 : 0.0}] [get_ports axi_rst_n] {}
# We bound the raw reset nets to one clk period from the port, input delay
# included, to keep the reset wiring short and the assertion seen by both
# domains within one cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# No clock launches the raw resets, so they have no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Hand-off views of the final layout, one corner or one mode a session

foreach variable {VIEWS_KIND VIEWS_NAME VIEWS_DEF VIEWS_LEFS VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "write_views: $variable is not set"
    }
}
set kind $::env(VIEWS_KIND)
set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)
if {$kind ni {model constraints}} {
    error "write_views: unknown kind '$kind'"
}
foreach path [list $::env(VIEWS_DEF) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) {*}$::env(VIEWS_LEFS) {*}$::env(VIEWS_LIBS)] {
    if {![file isfile $path]} {
        error "write_views: $path is missing"
    }
}
file mkdir $out

# Design and parasitics
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# Constraints after the tree
#
# A timing model counts each input's driving cell into every arc, so the
# model sessions read the constraints without the drivers.
set ::clock_tree_built 1
set stem sitges_trp_$name
if {[info exists ::env(VIEWS_GRADE)] && $::env(VIEWS_GRADE) ne ""} {
    set ::env(TRP_GRADE) $::env(VIEWS_GRADE)
    append stem _$::env(VIEWS_GRADE)
}
if {$kind eq "model"} {
    set ::env(SIGNOFF_MODE) func
    set ::env(BLOCK_VIEWS) 1
} else {
    set ::env(SIGNOFF_MODE) $name
}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Timing model of one corner
if {$kind eq "model"} {
    write_timing_model -library_name sitges_trp_$name -cell_name sitges_trp $out/sitges_trp_$name.lib
    report_checks -path_delay min_max -format end -endpoint_count 1 > $out/sitges_trp_$name.checks
    exit
}

# Constraints of one mode and grade, and with them once the abstract and the netlist
write_sdc -digits 4 $out/$stem.sdc
if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $out/sitges_trp.lef
    write_verilog $out/sitges_trp.v
    write_verilog -include_pwr_gnd $out/sitges_trp_pg.v
}

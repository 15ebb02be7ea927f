# Layer adjustments
#
# Metal2 carries the pin access of every cell, so it is derated most, which
# keeps the detailed router off crowded Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] corner_rc.tcl]

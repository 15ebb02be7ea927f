name,figure,value
sitges_trp,bench_cycles,13361
sitges_trp,bench_objects_per_kcycle,1000
sitges_trp,cell_area_um2,902194
sitges_trp,core_area_um2,2.55069e+06
sitges_trp,die_area_um2,2.62242e+06
sitges_trp,excepted_endpoints,16
sitges_trp,exceptions,6
sitges_trp,hold_slack_ns,0.082588
sitges_trp,max_delays_ns,47
sitges_trp,period_ns,7
sitges_trp,power_mw,40.9556
sitges_trp,setup_slack_ns,0.370387
sitges_trp,synth_cells,44962
sitges_trp,timed_endpoints,30353
sitges_trp,wire_length_um,3.13001e+06
sitges_trp_metal_fix,bench_cycles,13361
sitges_trp_metal_fix,bench_objects_per_kcycle,1000
sitges_trp_metal_fix,cell_area_um2,902194
sitges_trp_metal_fix,core_area_um2,2.55069e+06
sitges_trp_metal_fix,die_area_um2,2.62242e+06
sitges_trp_metal_fix,excepted_endpoints,16
sitges_trp_metal_fix,exceptions,6
sitges_trp_metal_fix,hold_slack_ns,0.082588
sitges_trp_metal_fix,max_delays_ns,47
sitges_trp_metal_fix,period_ns,7
sitges_trp_metal_fix,power_mw,40.9556
sitges_trp_metal_fix,setup_slack_ns,0.370354
sitges_trp_metal_fix,synth_cells,45141
sitges_trp_metal_fix,timed_endpoints,30353
sitges_trp_metal_fix,wire_length_um,3.1301e+06

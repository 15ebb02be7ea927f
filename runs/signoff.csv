name,figure,value
sitges_trp,bench_cycles,66219
sitges_trp,bench_objects_per_kcycle,1000
sitges_trp,cell_area_um2,989545
sitges_trp,core_area_um2,2.55069e+06
sitges_trp,die_area_um2,2.62242e+06
sitges_trp,excepted_endpoints,16
sitges_trp,exceptions,6
sitges_trp,hold_slack_ns,0.070772
sitges_trp,max_delays_ns,47
sitges_trp,period_ns,7
sitges_trp,power_mw,103.486
sitges_trp,setup_slack_ns,0.684186
sitges_trp,synth_cells,50218
sitges_trp,timed_endpoints,31694
sitges_trp,wire_length_um,3.52411e+06
sitges_trp_154,bench_cycles,66219
sitges_trp_154,bench_objects_per_kcycle,1000
sitges_trp_154,cell_area_um2,989545
sitges_trp_154,core_area_um2,2.55069e+06
sitges_trp_154,die_area_um2,2.62242e+06
sitges_trp_154,excepted_endpoints,16
sitges_trp_154,exceptions,6
sitges_trp_154,hold_slack_ns,0.070772
sitges_trp_154,max_delays_ns,46.5
sitges_trp_154,period_ns,6.5
sitges_trp_154,power_mw,111.442
sitges_trp_154,setup_slack_ns,0.184185
sitges_trp_154,synth_cells,50218
sitges_trp_154,timed_endpoints,31694
sitges_trp_154,wire_length_um,3.52411e+06
sitges_trp_b,bench_cycles,66219
sitges_trp_b,bench_objects_per_kcycle,1000
sitges_trp_b,cell_area_um2,1.00292e+06
sitges_trp_b,core_area_um2,2.55202e+06
sitges_trp_b,die_area_um2,2.62179e+06
sitges_trp_b,excepted_endpoints,16
sitges_trp_b,exceptions,6
sitges_trp_b,hold_slack_ns,0.079999
sitges_trp_b,max_delays_ns,47
sitges_trp_b,period_ns,7
sitges_trp_b,power_mw,102.431
sitges_trp_b,setup_slack_ns,0.768743
sitges_trp_b,synth_cells,50218
sitges_trp_b,timed_endpoints,31694
sitges_trp_b,wire_length_um,3.30931e+06
sitges_trp_b_154,bench_cycles,66219
sitges_trp_b_154,bench_objects_per_kcycle,1000
sitges_trp_b_154,cell_area_um2,1.00292e+06
sitges_trp_b_154,core_area_um2,2.55202e+06
sitges_trp_b_154,die_area_um2,2.62179e+06
sitges_trp_b_154,excepted_endpoints,16
sitges_trp_b_154,exceptions,6
sitges_trp_b_154,hold_slack_ns,0.079999
sitges_trp_b_154,max_delays_ns,46.5
sitges_trp_b_154,period_ns,6.5
sitges_trp_b_154,power_mw,110.307
sitges_trp_b_154,setup_slack_ns,0.268743
sitges_trp_b_154,synth_cells,50218
sitges_trp_b_154,timed_endpoints,31694
sitges_trp_b_154,wire_length_um,3.30931e+06
sitges_trp_b_rev2_154,bench_cycles,13381
sitges_trp_b_rev2_154,bench_objects_per_kcycle,1000
sitges_trp_b_rev2_154,cell_area_um2,909604
sitges_trp_b_rev2_154,core_area_um2,2.55202e+06
sitges_trp_b_rev2_154,die_area_um2,2.62179e+06
sitges_trp_b_rev2_154,excepted_endpoints,16
sitges_trp_b_rev2_154,exceptions,6
sitges_trp_b_rev2_154,hold_slack_ns,0.090479
sitges_trp_b_rev2_154,max_delays_ns,46.5
sitges_trp_b_rev2_154,period_ns,6.5
sitges_trp_b_rev2_154,power_mw,43.0777
sitges_trp_b_rev2_154,setup_slack_ns,0.310498
sitges_trp_b_rev2_154,synth_cells,45060
sitges_trp_b_rev2_154,timed_endpoints,30401
sitges_trp_b_rev2_154,wire_length_um,2.90467e+06
sitges_trp_metal_fix,bench_cycles,13381
sitges_trp_metal_fix,bench_objects_per_kcycle,1000
sitges_trp_metal_fix,cell_area_um2,916321
sitges_trp_metal_fix,core_area_um2,2.55069e+06
sitges_trp_metal_fix,die_area_um2,2.62242e+06
sitges_trp_metal_fix,excepted_endpoints,16
sitges_trp_metal_fix,exceptions,6
sitges_trp_metal_fix,hold_slack_ns,0.076849
sitges_trp_metal_fix,max_delays_ns,47
sitges_trp_metal_fix,period_ns,7
sitges_trp_metal_fix,power_mw,41.1665
sitges_trp_metal_fix,setup_slack_ns,0.741613
sitges_trp_metal_fix,synth_cells,45159
sitges_trp_metal_fix,timed_endpoints,30381
sitges_trp_metal_fix,wire_length_um,3.23804e+06
sitges_trp_metal_fix_154,bench_cycles,13381
sitges_trp_metal_fix_154,bench_objects_per_kcycle,1000
sitges_trp_metal_fix_154,cell_area_um2,916321
sitges_trp_metal_fix_154,core_area_um2,2.55069e+06
sitges_trp_metal_fix_154,die_area_um2,2.62242e+06
sitges_trp_metal_fix_154,excepted_endpoints,16
sitges_trp_metal_fix_154,exceptions,6
sitges_trp_metal_fix_154,hold_slack_ns,0.076849
sitges_trp_metal_fix_154,max_delays_ns,46.5
sitges_trp_metal_fix_154,period_ns,6.5
sitges_trp_metal_fix_154,power_mw,44.3287
sitges_trp_metal_fix_154,setup_slack_ns,0.241613
sitges_trp_metal_fix_154,synth_cells,45159
sitges_trp_metal_fix_154,timed_endpoints,30381
sitges_trp_metal_fix_154,wire_length_um,3.23804e+06
sitges_trp_metal_rev2,bench_cycles,13381
sitges_trp_metal_rev2,bench_objects_per_kcycle,1000
sitges_trp_metal_rev2,cell_area_um2,916321
sitges_trp_metal_rev2,core_area_um2,2.55069e+06
sitges_trp_metal_rev2,die_area_um2,2.62242e+06
sitges_trp_metal_rev2,excepted_endpoints,16
sitges_trp_metal_rev2,exceptions,6
sitges_trp_metal_rev2,hold_slack_ns,0.076849
sitges_trp_metal_rev2,max_delays_ns,47
sitges_trp_metal_rev2,period_ns,7
sitges_trp_metal_rev2,power_mw,41.1665
sitges_trp_metal_rev2,setup_slack_ns,0.741613
sitges_trp_metal_rev2,synth_cells,45060
sitges_trp_metal_rev2,timed_endpoints,30381
sitges_trp_metal_rev2,wire_length_um,3.23805e+06
sitges_trp_metal_rev2_154,bench_cycles,13381
sitges_trp_metal_rev2_154,bench_objects_per_kcycle,1000
sitges_trp_metal_rev2_154,cell_area_um2,916321
sitges_trp_metal_rev2_154,core_area_um2,2.55069e+06
sitges_trp_metal_rev2_154,die_area_um2,2.62242e+06
sitges_trp_metal_rev2_154,excepted_endpoints,16
sitges_trp_metal_rev2_154,exceptions,6
sitges_trp_metal_rev2_154,hold_slack_ns,0.076849
sitges_trp_metal_rev2_154,max_delays_ns,46.5
sitges_trp_metal_rev2_154,period_ns,6.5
sitges_trp_metal_rev2_154,power_mw,44.3287
sitges_trp_metal_rev2_154,setup_slack_ns,0.241613
sitges_trp_metal_rev2_154,synth_cells,45060
sitges_trp_metal_rev2_154,timed_endpoints,30381
sitges_trp_metal_rev2_154,wire_length_um,3.23805e+06

name,figure,value
sitges_trp,cell_area_um2,888218
sitges_trp,core_area_um2,2.62701e+06
sitges_trp,die_area_um2,2.6998e+06
sitges_trp,hold_slack_ns,0.037812
sitges_trp,period_ns,7
sitges_trp,power_mw,59.7772
sitges_trp,setup_slack_ns,0.42389
sitges_trp,wire_length_um,3.12528e+06

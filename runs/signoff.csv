name,figure,value
sqm,bench_hop_cycles,2048
sqm,cell_area_um2,1.27995e+06
sqm,core_area_um2,3.48083e+06
sqm,die_area_um2,3.58742e+06
sqm,excepted_endpoints,710
sqm,exceptions,16
sqm,hold_slack_ns,-1.28406
sqm,max_delays_ns,47.142
sqm,period_ns,7.142
sqm,power_mw,91.5957
sqm,setup_slack_ns,-0.67861
sqm,synth_cells,65928
sqm,timed_endpoints,43374
sqm,wire_length_um,4.29794e+06

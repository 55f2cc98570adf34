name,figure,value
sqm,bench_hop_cycles,2048
sqm,cell_area_um2,1.31895e+06
sqm,core_area_um2,3.48083e+06
sqm,die_area_um2,3.58742e+06
sqm,excepted_endpoints,706
sqm,exceptions,16
sqm,hold_slack_ns,0.062168
sqm,max_delays_ns,47.142
sqm,period_ns,7.142
sqm,power_mw,95.9191
sqm,setup_slack_ns,0.042784
sqm,synth_cells,66762
sqm,timed_endpoints,43933
sqm,wire_length_um,4.47198e+06

name,figure,value
sqm,bench_hop_cycles,2048
sqm,cell_area_um2,1.36144e+06
sqm,core_area_um2,3.48083e+06
sqm,die_area_um2,3.58742e+06
sqm,excepted_endpoints,654
sqm,exceptions,16
sqm,hold_slack_ns,0.047045
sqm,max_delays_ns,47.142
sqm,period_ns,7.142
sqm,power_mw,57.9996
sqm,setup_slack_ns,0.671116
sqm,synth_cells,66540
sqm,timed_endpoints,44633
sqm,wire_length_um,4.56706e+06
sqm150,bench_hop_cycles,2048
sqm150,cell_area_um2,1.36144e+06
sqm150,core_area_um2,3.48083e+06
sqm150,die_area_um2,3.58742e+06
sqm150,excepted_endpoints,654
sqm150,exceptions,16
sqm150,hold_slack_ns,0.047045
sqm150,max_delays_ns,46.666
sqm150,period_ns,6.666
sqm150,power_mw,57.8356
sqm150,setup_slack_ns,0.195116
sqm150,synth_cells,66540
sqm150,timed_endpoints,44633
sqm150,wire_length_um,4.56706e+06
sqm150_eco,bench_hop_cycles,2048
sqm150_eco,cell_area_um2,1.36144e+06
sqm150_eco,core_area_um2,3.48083e+06
sqm150_eco,die_area_um2,3.58742e+06
sqm150_eco,excepted_endpoints,654
sqm150_eco,exceptions,16
sqm150_eco,hold_slack_ns,0.047045
sqm150_eco,max_delays_ns,46.666
sqm150_eco,period_ns,6.666
sqm150_eco,power_mw,57.8353
sqm150_eco,setup_slack_ns,0.195315
sqm150_eco,synth_cells,66644
sqm150_eco,timed_endpoints,44633
sqm150_eco,wire_length_um,4.56715e+06
sqm_eco,bench_hop_cycles,2048
sqm_eco,cell_area_um2,1.36144e+06
sqm_eco,core_area_um2,3.48083e+06
sqm_eco,die_area_um2,3.58742e+06
sqm_eco,excepted_endpoints,654
sqm_eco,exceptions,16
sqm_eco,hold_slack_ns,0.047045
sqm_eco,max_delays_ns,47.142
sqm_eco,period_ns,7.142
sqm_eco,power_mw,57.9993
sqm_eco,setup_slack_ns,0.671315
sqm_eco,synth_cells,66644
sqm_eco,timed_endpoints,44633
sqm_eco,wire_length_um,4.56715e+06

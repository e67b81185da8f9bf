name,figure,value
lce,bench_pixels_per_cycle,8
lce,cell_area_um2,1.56961e+06
lce,core_area_um2,5.64336e+06
lce,die_area_um2,5.94223e+06
lce,excepted_endpoints,1394
lce,exceptions,10
lce,hold_slack_ns,0.047152
lce,max_delays_ns,47.936
lce,period_ns,7.936
lce,power_mw,167.546
lce,setup_slack_ns,0.630651
lce,synth_cells,70419
lce,timed_endpoints,72516
lce,wire_length_um,5.69063e+06
lce_eco,bench_pixels_per_cycle,8
lce_eco,cell_area_um2,1.56961e+06
lce_eco,core_area_um2,5.64336e+06
lce_eco,die_area_um2,5.94223e+06
lce_eco,excepted_endpoints,1394
lce_eco,exceptions,10
lce_eco,hold_slack_ns,0.047825
lce_eco,max_delays_ns,47.936
lce_eco,period_ns,7.936
lce_eco,power_mw,167.415
lce_eco,setup_slack_ns,0.631952
lce_eco,synth_cells,70423
lce_eco,timed_endpoints,72522
lce_eco,wire_length_um,5.6987e+06

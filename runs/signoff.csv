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

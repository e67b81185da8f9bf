name,figure,value
lce,bench_pixels_per_cycle,8
lce,cell_area_um2,1.52294e+06
lce,core_area_um2,5.64336e+06
lce,die_area_um2,5.94223e+06
lce,excepted_endpoints,1524
lce,exceptions,10
lce,hold_slack_ns,0.060256
lce,max_delays_ns,47.936
lce,period_ns,7.936
lce,power_mw,172.901
lce,setup_slack_ns,0.398042
lce,synth_cells,70472
lce,timed_endpoints,72511
lce,wire_length_um,5.62645e+06

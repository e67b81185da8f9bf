name,figure,value
lce,bench_pixels_per_cycle,8
lce,cell_area_um2,1.57143e+06
lce,core_area_um2,5.64336e+06
lce,die_area_um2,5.94223e+06
lce,excepted_endpoints,1394
lce,exceptions,10
lce,hold_slack_ns,0.016002
lce,max_delays_ns,47.936
lce,period_ns,7.936
lce,power_mw,166.578
lce,setup_slack_ns,0.68792
lce,synth_cells,70544
lce,timed_endpoints,72582
lce,wire_length_um,5.77987e+06
lce_140,bench_pixels_per_cycle,8
lce_140,cell_area_um2,1.57143e+06
lce_140,core_area_um2,5.64336e+06
lce_140,die_area_um2,5.94223e+06
lce_140,excepted_endpoints,1394
lce_140,exceptions,10
lce_140,hold_slack_ns,0.016002
lce_140,max_delays_ns,47.142
lce_140,period_ns,7.142
lce_140,power_mw,183.877
lce_140,setup_slack_ns,0.148152
lce_140,synth_cells,70544
lce_140,timed_endpoints,72582
lce_140,wire_length_um,5.77987e+06
lce_compact,bench_pixels_per_cycle,8
lce_compact,cell_area_um2,1.56921e+06
lce_compact,core_area_um2,5.07744e+06
lce_compact,die_area_um2,5.35866e+06
lce_compact,excepted_endpoints,1394
lce_compact,exceptions,10
lce_compact,hold_slack_ns,0.0507
lce_compact,max_delays_ns,47.936
lce_compact,period_ns,7.936
lce_compact,power_mw,168.124
lce_compact,setup_slack_ns,0.699572
lce_compact,synth_cells,70544
lce_compact,timed_endpoints,72582
lce_compact,wire_length_um,5.64615e+06

source [file join [file dirname [info script]] common.tcl]

open_stage placed
read_libraries $timing_corners
read_timing_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# CLOCK TREES
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# REPORTS
# Latency and skew only: port delays still count from the ideal clocks, and the next stage reads
# the constraints again behind the tree.
estimate_parasitics -placement
set reports [file join $layout_dir reports]
file mkdir $reports
foreach corner $timing_corners {
    report_clock_latency -corner $corner -digits 3 > [file join $reports cts_latency_$corner.rpt]
    report_clock_skew -corner $corner -digits 3 > [file join $reports cts_skew_$corner.rpt]
}
report_design_area
report_stage_use cts

save_stage 8_cts

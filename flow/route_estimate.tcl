source [file join [file dirname [info script]] common.tcl]

open_stage placed
read_libraries
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ESTIMATE
# A first look at congestion only: the clock tree is not built and nothing is saved.
set reports [file join $layout_dir reports]
file mkdir $reports
global_route -allow_congestion -congestion_report_file [file join $reports placed_congestion.rpt]
report_wire_length -net * -global_route -summary

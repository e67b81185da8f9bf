source [file join [file dirname [info script]] common.tcl]

open_stage 5_power_grid
read_libraries
read_timing_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# PLACE
set options [list -density $place_density -random_seed $place_seed]
if {$place_routability_driven} { lappend options -routability_driven }
if {$place_timing_driven} { lappend options -timing_driven }
global_placement {*}$options

save_stage 6_global_place

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

# The picture needs this tool's own global route of the same placement, with the same layers and
# reserves, since the congestion map is drawn from its grid.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 10 -verbose

set options {}
foreach {control visible} {Nets/Signal false Nets/Power false Nets/Ground false Nets/Clock false
                            {Heat Maps/Routing Congestion} true} {
    lappend options -display_option [list $control $visible]
}
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] {*}$options $::env(PNG)

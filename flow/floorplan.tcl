source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_lef [need_file $tech_lef]
read_lef [need_file $cell_lef]
read_lef [need_file $sram_lef]
read_libraries
read_verilog [need_file $netlist]
link_design $top_module

# OUTLINE
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

set block [ord::get_db_block]
set rows [llength [$block getRows]]
if {$rows != $core_rows} { flow_fail "floorplan made $rows rows, expected $core_rows" }

# TRACKS
# One grid for Metal1 to Metal5 that fits the cell sites, and the LEF pitch on TopMetal1 for the
# grid. TopMetal2 gets no tracks, so nothing can be routed there.
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $supply_layer -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
$block setMinRoutingLayer [[$tech findLayer $min_signal_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_signal_layer] getRoutingLevel]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

puts [format "die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
    $die_width $die_height $core_width $core_height $rows]
save_stage 1_floorplan

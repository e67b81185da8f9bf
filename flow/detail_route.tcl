source [file join [file dirname [info script]] common.tcl]

open_stage 10_global_route
read_libraries $timing_corners
read_mode_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set reports [file join $layout_dir reports]
file mkdir $reports

proc violation_count {report} {
    set channel [open [need_file $report]]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# ROUTE
# Metal1 is left to pin access, as in global routing.
set drc_report [file join $reports detail_route_drc.rpt]
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $drc_report -verbose 1

# ANTENNAS
# The router cures what it can. Each further round of diodes reroutes the nets that they touch.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file [file join $reports detail_route_antennas.rpt]]
    puts "antenna round $round: $antennas violations"
    if {!$antennas} break
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    check_placement
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc $drc_report -verbose 1
}
set antennas [check_antennas -report_file [file join $reports detail_route_antennas.rpt]]

set violations [violation_count $drc_report]
puts "detailed route: $violations router violations, $antennas antenna violations"

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 11_detail_route 1

# TIMING
read_corner_parasitics [file join $layout_dir 11_detail_route]
report_slack "extracted"
foreach corner $timing_corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > [file join $reports detail_route_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > [file join $reports detail_route_hold_$corner.rpt]
}
report_scene_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports detail_route_limits.rpt]
report_hold_buffers
report_design_area
report_stage_use detail_route

if {$violations || $antennas} { flow_fail "detailed routing left $violations router and $antennas antenna violations" }

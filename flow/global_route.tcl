source [file join [file dirname [info script]] common.tcl]

open_stage 9_cts_repair
read_libraries $timing_corners
read_mode_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports [file join $layout_dir reports]
file mkdir $reports

proc crowded_edges {report} {
    set channel [open [need_file $report]]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# SPARE OUTPUTS
# A spare's outputs are open, so the router keeps no access to them, and a base wire over one would
# bar it from a metal-only change. One track of the layer above each open output is kept free, over
# the pin's tallest shape, until the finish. Covering the whole pin also closed the tracks that the
# gate's own inputs are reached on.
set block [ord::get_db_block]
set keep_layer [[[ord::get_db] getTech] findLayer $spare_keep_layer]
set track_pitch [dbu $track_pitch_x]
set track_half [expr {[$keep_layer getWidth] / 2}]
set kept 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
        set tallest ""
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set shape [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $shape
                if {$tallest eq "" || [$shape dy] > [$tallest dy]} { set tallest $shape }
            }
        }
        set track [expr {round(([$tallest xMin] + [$tallest xMax]) / 2.0 / $track_pitch) * $track_pitch}]
        odb::dbObstruction_create $block $keep_layer [expr {$track - $track_half}] [$tallest yMin] \
            [expr {$track + $track_half}] [$tallest yMax]
        incr kept
    }
}
if {!$kept} { flow_fail "no open spare output found" }
puts "spare outputs: $kept tracks kept free on $spare_keep_layer"

# ROUTE
# Without -allow_congestion the router stops on any gcell edge that its tracks can't carry, and the
# stage fails before its database is written. Its report also lists edges that are only over the
# adjusted capacity, which the reserve absorbs.
set congestion_report [file join $reports global_route_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
    flow_fail "global route: $message"
}

# REPAIR
estimate_parasitics -global_routing
report_slack "global route"
global_route -start_incremental

# SRAM LEAD
# The routes move the early nets and the registers' tree by different amounts, so the lead is
# set again on the global routes, in one round, before hold is repaired.
source [file join $flow_dir clock_balance.tcl]
balance_strips global_route global_routing 1
estimate_parasitics -global_routing
balance_leaves global_route
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $global_route_hold_margin -hold_missed_only
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]} {
    flow_fail "incremental global route: $message"
}
puts "global route: [crowded_edges $congestion_report] gcell edges over the adjusted capacity"
report_wire_length -net * -global_route -summary

# ANTENNAS
# The SRAM's LEF states its pins' antenna values, so the repair sees the nets into the macros too.
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement
check_antennas -report_file [file join $reports global_route_antennas.rpt]

# CONGESTION MAP
# The guides, and the grid that the picture needs to read them: die, gcells, the layers with their
# direction, track pitch and reserve, and the macros.
set block [ord::get_db_block]
write_guides [file join $reports global_route.guide]
set channel [open [file join $reports global_route_grid.txt] w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set columns [[$block getGCellGrid] getGridX]
set rows [[$block getGCellGrid] getGridY]
puts $channel "gcell [expr {[lindex $columns 1] - [lindex $columns 0]}] [expr {[lindex $rows 1] - [lindex $rows 0]}]"
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {![dict exists $grt_adjustments $layer]} continue
    set direction [[$grid getTechLayer] getDirection]
    set pattern [expr {$direction eq "HORIZONTAL" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
    puts $channel "layer $layer $direction [lindex $pattern 2] [dict get $grt_adjustments $layer]"
}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    puts $channel "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel

# TIMING
estimate_parasitics -global_routing
report_slack "repaired"
report_hold_buffers
foreach corner $timing_corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > [file join $reports global_route_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > [file join $reports global_route_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports global_route_limits.rpt]
report_design_area
report_stage_use global_route
save_stage 10_global_route 1

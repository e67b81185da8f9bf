source [file join [file dirname [info script]] common.tcl]

open_stage 8_cts
read_libraries $timing_corners
read_mode_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
report_slack "after the tree"

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which the placement stages leave out. Clock
# ports already drive the roots of their trees.
buffer_ports -inputs -outputs
report_slack "port buffers"

# DESIGN RULES
repair_design
report_slack "design rules"

# SETUP
repair_timing -setup -setup_margin $repair_setup_margin
report_slack "setup"

# HOLD
# Buffers only, since the approved subset has no delay cells. Ends that already meet the margin
# get no padding: the margin is the reserve for the wires to come.
repair_timing -hold -hold_margin $cts_hold_margin -hold_missed_only
report_slack "hold"
report_hold_buffers

# LEGALIZE
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports [file join $layout_dir reports]
file mkdir $reports
report_slack "legalized"
foreach corner $timing_corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > [file join $reports cts_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > [file join $reports cts_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_limits.rpt]
report_design_area
report_stage_use cts_repair

save_stage 9_cts_repair

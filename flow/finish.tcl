source [file join [file dirname [info script]] common.tcl]

open_stage 12_eco
read_libraries $timing_corners
read_mode_constraints
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports

# SPARE OUTPUTS
# The metal kept free over the spares' open outputs is given back, for a metal-only change to use.
# The stages make no other obstruction.
set freed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne $spare_keep_layer} {
        flow_fail "an obstruction on [[[$obstruction getBBox] getTechLayer] getName], which no stage makes"
    }
    odb::dbObstruction_destroy $obstruction
    incr freed
}
puts "spare outputs: $freed obstructions removed"

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
foreach pin $supply_pins {
    add_global_connection -net $supply_net -pin_pattern "^[regsub -all {[!]} $pin {\\&}]\$" -power
}
foreach pin $ground_pins {
    add_global_connection -net $ground_net -pin_pattern "^[regsub -all {[!]} $pin {\\&}]\$" -ground
}
global_connect
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { flow_fail "$unconnected supply pins are on no net" }

# CHECKS
set drc_report [file join $reports final_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open [need_file $drc_report]]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $reports final_antennas.rpt]]
puts "final: $violations rule violations, $antennas antenna violations"

# OUTPUTS
# Written before extraction, which drops the router's patches.
save_stage final 1
write_verilog -remove_cells $fill_cells [file join $layout_dir final.v]

# TIMING
read_corner_parasitics [file join $layout_dir final]
report_slack "final"
report_scene_slack
foreach corner $timing_corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > [file join $reports final_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > [file join $reports final_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_limits.rpt]
report_hold_buffers
report_cell_usage -verbose > [file join $reports final_cells.rpt]
report_design_area
report_stage_use finish

if {$violations || $antennas} { flow_fail "$violations rule and $antennas antenna violations after fill" }

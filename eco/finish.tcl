source [file join [file dirname [info script]] .. flow common.tcl]

# The ECO's DEF is final as spliced. This session checks it, and writes the database, the netlist
# and the timing reports from it.
read_lef [need_file $tech_lef]
read_lef [need_file $cell_lef]
read_lef [need_file $sram_lef]
read_def [need_file [file join $layout_dir final.def]]
read_libraries $timing_corners
read_mode_constraints
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports

# CHECKS
set drc_report [file join $reports final_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open [need_file $drc_report]]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $reports final_antennas.rpt]]
puts "final: $violations rule violations, $antennas antenna violations"

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { flow_fail "$unconnected supply pins are on no net" }

# OUTPUTS
save_stage final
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
    report_checks -path_delay min_max -corner $corner -through [get_pins -of_objects [get_nets eco_*]] \
        -group_path_count 10 -digits 3 > [file join $reports patch_paths_$corner.rpt]
}

# The new register's own slack, at its data and scan inputs and at the scan input that it feeds.
set flop [need_file [file join $layout_dir patch.tcl]]
source $flop
lassign $patch_chain_link before after
set channel [open [file join $reports failed_slack.rpt] w]
foreach corner $timing_corners {
    foreach side {max min} {
        foreach pin [list $patch_flop/D $patch_flop/SCD [string map {[ \\[ ] \\]} $after]/SCD] {
            set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -corner $corner]
            if {![llength $paths]} { flow_fail "no $side path to $pin at $corner" }
            set slack [get_property [lindex $paths 0] slack]
            puts $channel [format "%s %s %s %.3f" $corner [expr {$side eq "min" ? "hold" : "setup"}] $pin $slack]
            puts [format "failed flag: %s %s slack to %s %.3f ns" $corner [expr {$side eq "min" ? "hold" : "setup"}] $pin $slack]
        }
    }
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_limits.rpt]
report_hold_buffers
report_design_area
report_stage_use eco_finish

if {$violations || $antennas} { flow_fail "$violations rule and $antennas antenna violations after the ECO" }

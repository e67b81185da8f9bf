source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several corners loaded, the fast timing view takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
set corner [setting VIEW_CORNER $slow_corner]
set views_dir [file join $layout_dir views]
file mkdir $views_dir

open_stage final
read_libraries [list $corner]
set ::clock_tree_built 1
read_timing_constraints
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file [need_file $rcx_rules]
set spef [file join $views_dir lce_$corner.spef]
write_spef $spef
read_spef $spef
report_slack "views $corner"

# TIMING VIEW
# Without the SDC's driving cell, which names the slow library and would be counted into every
# input arc; the chip level gives its own drivers.
set_drive 0 [all_inputs]
write_timing_model -library_name lce_$corner -cell_name $top_module [file join $views_dir lce_$corner.lib]

# CORNER-FREE VIEWS
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir lce.lef]
    write_verilog -remove_cells $fill_cells [file join $views_dir lce.v]
    file copy -force [file join $layout_dir final.def] [file join $views_dir lce.def]
    file copy -force $func_sdc [file join $views_dir lce.func.sdc]
    file copy -force $shift_sdc [file join $views_dir lce.shift.sdc]
    file copy -force [file join [file dirname $func_sdc] lce.shared.sdc] [file join $views_dir lce.shared.sdc]
}
report_stage_use views_$corner

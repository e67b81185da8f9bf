source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir view_sdc.tcl]

# One corner a session: with several corners loaded, the fast timing view takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
set corner [setting VIEW_CORNER $slow_corner]
set views_dir [file join $layout_dir views]
set work_dir [file join $layout_dir views_$corner]
file mkdir $views_dir $work_dir

open_stage final
read_libraries [list $corner]
read_mode_constraints

# PARASITICS
# The view's SPEF carries the corner's capacitance spread. The nominal extraction stays behind.
read_corner_parasitics [file join $work_dir extracted]
set spef [file join $views_dir lce_$corner.spef]
file rename -force [file join $work_dir extracted_$corner.spef] $spef
report_scene_slack

# SDC
# Each mode's constraints with port delays against the clocks at the block's pins, measured at
# this corner. The two grades share the functional mode's tree and differ in the pix_clk period.
# The copy without driving cells serves the timing view below.
set mode_scenes [dict create]
foreach mode [dict keys $grade_sdc] { dict set mode_scenes $mode $corner }
dict set mode_scenes shift shift_$corner
set mode_files [dict merge $grade_sdc [dict create shift $shift_sdc]]
dict for {mode scene} $mode_scenes {
    set_mode [expr {$mode eq "shift" ? "shift" : "func"}]
    set insertion {}
    set figures {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set times [clock_insertion $clock $scene]
        dict set insertion $clock $times
        lappend figures [format "%s %.3f to %.3f ns" $clock {*}$times]
    }
    puts "insertion $mode $corner: [join $figures {, }]"
    set header [list \
        "Mode $mode at $corner, for lce_${mode}_$corner.lib, or for lce.v with lce_$corner.spef." \
        "Port delays count from the clock edge at the block's pins and include the mean clock" \
        "insertion at the block's registers, early to late: [join $figures {, }]." ""]
    write_view_sdc [dict get $mode_files $mode] [file join $views_dir lce_${mode}_$corner.sdc] $insertion $header
    write_view_sdc [dict get $mode_files $mode] [file join $work_dir model_$mode.sdc] $insertion {} 0
}

# TIMING VIEWS
# Without the SDC's driving cells, which would be counted into every input arc; the chip level
# gives its own drivers.
dict for {mode scene} $mode_scenes {
    read_sdc -mode model_$mode [file join $work_dir model_$mode.sdc]
    define_scene model_${mode}_$corner -mode model_$mode -liberty [dict get $corner_libs $corner]
    read_spef -corner model_${mode}_$corner $spef
    write_timing_model -scene model_${mode}_$corner -library_name lce_${mode}_$corner -cell_name $top_module \
        [file join $views_dir lce_${mode}_$corner.lib]
}
set_mode func

# CORNER-FREE VIEWS
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir lce.lef]
    write_verilog -remove_cells $fill_cells [file join $views_dir lce.v]
    file copy -force [file join $layout_dir final.def] [file join $views_dir lce.def]
}
file delete [file join $work_dir extracted.spef]
report_stage_use views_$corner

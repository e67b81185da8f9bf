source [file join [file dirname [info script]] .. flow common.tcl]

set role [setting CORRELATION_ROLE table]
set views_dir [file join $layout_dir views]
set out_dir [setting CORRELATION_DIR [file join $layout_dir view_correlation]]
set corners [list $slow_corner $fast_corner]
set groups {in_* out_* apb_p* scan_*}
file mkdir $out_dir

# PORT GROUPS
# Worst slack of the paths that start at a group's inputs or end at its outputs.
proc group_slack {pattern side} {
    set inputs {}
    set outputs {}
    foreach port [get_ports -quiet $pattern] {
        switch -- [get_property $port direction] {
            input { lappend inputs $port }
            output { lappend outputs $port }
        }
    }
    set ends {}
    if {[llength $inputs]} { lappend ends {*}[find_timing_paths -from $inputs -path_delay $side -group_path_count 1] }
    if {[llength $outputs]} { lappend ends {*}[find_timing_paths -to $outputs -path_delay $side -group_path_count 1] }
    if {![llength $ends]} { return "" }
    return [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

proc write_group_slack {path} {
    set channel [open $path w]
    foreach pattern $::groups {
        puts $channel [list $pattern [group_slack $pattern max] [group_slack $pattern min]]
    }
    close $channel
}

switch -- $role {
    flat {
        # As sign-off reads it: parasitics first, then the project's functional SDC with the
        # reference registers chosen on extracted timing.
        set corner [setting VIEW_CORNER $slow_corner]
        open_stage final
        read_libraries [list $corner]
        read_corner_parasitics [file join $out_dir flat_$corner]
        set ::clock_tree_built 1
        read_timing_constraints
        set_propagated_clock [all_clocks]
        report_slack "flat $corner"
        write_group_slack [file join $out_dir flat_$corner.txt]
        foreach path [glob -nocomplain [file join $out_dir flat_$corner*.spef]] { file delete $path }
    }
    model {
        # The block as one instance of its timing view, with the kit's cells for the SDC's drivers.
        set corner [setting VIEW_CORNER $slow_corner]
        read_lef [need_file $tech_lef]
        read_lef [need_file $cell_lef]
        read_lef [need_file [file join $views_dir lce.lef]]
        read_liberty [need_file [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]]
        read_liberty [need_file [file join $views_dir lce_func_$corner.lib]]
        source [file join [file dirname [info script]] view_wrapper.tcl]
        set wrapper [file join $out_dir lce_chip_$corner.v]
        write_view_wrapper $top_module lce_chip $wrapper
        read_verilog $wrapper
        link_design lce_chip
        read_sdc [need_file [file join $views_dir lce_func_$corner.sdc]]
        report_slack "model $corner"
        write_group_slack [file join $out_dir model_$corner.txt]
    }
    table {
        set missing 0
        set results {}
        foreach corner $corners {
            foreach source {model flat} {
                set path [file join $out_dir ${source}_$corner.txt]
                if {![file readable $path]} {
                    puts "missing $path"
                    incr missing
                    continue
                }
                set channel [open $path]
                foreach line [split [string trim [read $channel]] \n] {
                    lassign $line pattern setup hold
                    dict set results $corner $source $pattern [list $setup $hold]
                }
                close $channel
            }
        }

        set columns "%-16s %-7s %12s %7s %6s %11s %7s %6s"
        set rule [string repeat - 80]
        puts $rule
        puts [format $columns corner group "setup  model" flat diff "hold  model" flat diff]
        puts $rule
        foreach corner $corners {
            foreach pattern $groups {
                set row [list $corner $pattern]
                foreach index {0 1} side {setup hold} {
                    set values {}
                    foreach source {model flat} {
                        # A missing file is counted once, above.
                        set value ""
                        if {[dict exists $results $corner $source] && ![dict exists $results $corner $source $pattern]} {
                            puts "no group $pattern in $source, $corner"
                            incr missing
                        } elseif {[dict exists $results $corner $source]} {
                            set value [lindex [dict get $results $corner $source $pattern] $index]
                            if {$value eq ""} {
                                puts "no $side paths in group $pattern, $source, $corner"
                                incr missing
                            }
                        }
                        lappend values $value
                    }
                    lassign $values model flat
                    if {$model eq "" || $flat eq ""} {
                        lappend row - - -
                    } else {
                        lappend row [format %.3f $model] [format %.3f $flat] [format %+.0f [expr {1000.0 * ($model - $flat)}]]
                    }
                }
                puts [format $columns {*}$row]
            }
        }
        puts $rule
        puts "slack in ns, difference (model minus flat) in ps"
        if {$missing} { exit 1 }
    }
    default { flow_fail "CORRELATION_ROLE is $role, not flat, model or table" }
}

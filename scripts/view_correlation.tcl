source [file join [file dirname [info script]] .. flow common.tcl]

set role [setting CORRELATION_ROLE table]
set mode [setting VIEW_MODE func]
set corner [setting VIEW_CORNER $slow_corner]
set views_dir [file join $layout_dir views]
set out_dir [setting CORRELATION_DIR [file join $layout_dir view_correlation]]
set modes [concat [dict keys $grade_sdc] shift]
set corners [list $slow_corner $typical_corner $fast_corner]
set groups {in_* out_* apb_p* scan_*}
set checks {setup max hold min}
if {$mode ni $modes} { flow_fail "VIEW_MODE is $mode, not one of $modes" }
file mkdir $out_dir

# PORT GROUPS
# Worst path of those that start at a group's inputs or end at its outputs.
proc worst_path {pattern delay scenes} {
    set inputs {}
    set outputs {}
    foreach port [get_ports -quiet $pattern] {
        switch -- [get_property $port direction] {
            input { lappend inputs $port }
            output { lappend outputs $port }
        }
    }
    set ends {}
    if {[llength $inputs]} {
        lappend ends {*}[find_timing_paths -from $inputs -path_delay $delay {*}$scenes -group_path_count 1]
    }
    if {[llength $outputs]} {
        lappend ends {*}[find_timing_paths -to $outputs -path_delay $delay {*}$scenes -group_path_count 1]
    }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

# Per group, the slack file holds the setup and hold slack, the paths file the start and end of
# each worst path, and the report each worst path with its clock paths expanded.
proc write_group_paths {name scenes} {
    set slacks [open [file join $::out_dir $name.txt] w]
    set paths [open [file join $::out_dir ${name}_paths.txt] w]
    set report [open [file join $::out_dir $name.rpt] w]
    foreach pattern $::groups {
        set row [list $pattern]
        foreach {check delay} $::checks {
            set end [worst_path $pattern $delay $scenes]
            if {$end eq ""} {
                lappend row ""
                continue
            }
            set slack [get_property $end slack]
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            lappend row $slack
            puts $paths [list $pattern $check $slack [get_full_name $start] [get_full_name $finish]]
            # The slack bound keeps other clocks' paths between the same two pins out of the report.
            with_output_to_variable text [list report_checks -from $start -to $finish -path_delay $delay \
                {*}$scenes -slack_max [expr {$slack + 0.0001}] -format full_clock_expanded -fields input_pin -digits 4]
            if {![string match "*slack (*" $text]} { flow_fail "no report of the worst $check path of $pattern" }
            puts $report "$pattern $check, worst slack [format %.4f $slack]"
            puts $report $text
        }
        puts $slacks $row
    }
    close $slacks
    close $paths
    close $report
}

switch -- $role {
    flat {
        # As sign-off reads it: parasitics first, then the project's SDC with the reference
        # registers chosen on extracted timing.
        open_stage final
        read_libraries [list $corner]
        set base [file join $out_dir flat_${mode}_$corner]
        read_corner_parasitics $base
        if {$mode ne "shift"} {
            set ::clock_tree_built 1
            set ::func_sdc [dict get $grade_sdc $mode]
            read_timing_constraints
            set_propagated_clock [all_clocks]
            set scene $corner
        } else {
            # The layout stages read shift as a second mode behind the functional constraints, and
            # so does this session. Its scene is made after the extraction was read, so it is given
            # the same file here.
            read_mode_constraints
            set scene shift_$corner
            read_spef -corner $scene ${base}_$corner.spef
            set_mode shift
        }
        report_scene_slack
        write_group_paths flat_${mode}_$corner [list -scenes $scene]
        foreach path [glob -nocomplain $base*.spef] { file delete $path }
        report_stage_use correlation_flat_${mode}_$corner
    }
    model {
        # The block as one instance of its timing view, with the kit's cells for the SDC's drivers.
        read_lef [need_file $tech_lef]
        read_lef [need_file $cell_lef]
        read_lef [need_file [file join $views_dir lce.lef]]
        read_liberty [need_file [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]]
        read_liberty [need_file [file join $views_dir lce_${mode}_$corner.lib]]
        source [file join [file dirname [info script]] view_wrapper.tcl]
        set wrapper [file join $out_dir lce_chip_${mode}_$corner.v]
        write_view_wrapper $top_module lce_chip $wrapper
        read_verilog $wrapper
        link_design lce_chip
        read_sdc [need_file [file join $views_dir lce_${mode}_$corner.sdc]]
        report_slack "model $mode $corner"
        write_group_paths model_${mode}_$corner {}
        report_stage_use correlation_model_${mode}_$corner
    }
    table {
        proc read_lines {path} {
            if {![file readable $path]} {
                puts "missing $path"
                incr ::missing
                return {}
            }
            set channel [open $path]
            set text [read $channel]
            close $channel
            return [split [string trim $text] \n]
        }

        set missing 0
        set slacks {}
        set paths {}
        foreach mode $modes {
            foreach corner $corners {
                foreach source {model flat} {
                    set name [file join $out_dir ${source}_${mode}_$corner]
                    foreach line [read_lines $name.txt] {
                        lassign $line pattern setup hold
                        dict set slacks $mode $corner $source $pattern [list $setup $hold]
                    }
                    foreach line [read_lines ${name}_paths.txt] {
                        lassign $line pattern check slack start end
                        dict set paths $mode $corner $source $pattern $check [list $start $end $slack]
                    }
                }
            }
        }

        # TABLES
        # Differences over 20 ps are listed below the tables with both sides' worst paths.
        set limit 0.020
        set over {}
        set columns "%-16s %-7s %12s %7s %6s %11s %7s %6s"
        set rule [string repeat - 80]
        foreach mode $modes {
            puts "mode $mode"
            puts $rule
            puts [format $columns corner group "setup  model" flat diff "hold  model" flat diff]
            puts $rule
            foreach corner $corners {
                foreach pattern $groups {
                    set row [list $corner $pattern]
                    foreach index {0 1} check {setup hold} {
                        set values {}
                        foreach source {model flat} {
                            # A missing file is counted once, above.
                            set value ""
                            set known [dict exists $slacks $mode $corner $source]
                            if {$known && ![dict exists $slacks $mode $corner $source $pattern]} {
                                puts "no group $pattern in $source, $mode, $corner"
                                incr missing
                            } elseif {$known} {
                                set value [lindex [dict get $slacks $mode $corner $source $pattern] $index]
                                if {$value eq ""} {
                                    puts "no $check paths in group $pattern, $source, $mode, $corner"
                                    incr missing
                                }
                            }
                            lappend values $value
                        }
                        lassign $values model flat
                        if {$model eq "" || $flat eq ""} {
                            lappend row - - -
                            continue
                        }
                        lappend row [format %.3f $model] [format %.3f $flat] [format %+.0f [expr {1000.0 * ($model - $flat)}]]
                        if {abs($model - $flat) > $limit} {
                            lappend over [list $mode $corner $pattern $check $model $flat]
                        }
                    }
                    puts [format $columns {*}$row]
                }
            }
            puts $rule
            puts ""
        }
        puts "slack in ns, difference (model minus flat) in ps"
        puts ""

        # DIFFERENCES OVER 20 PS
        # The model is pessimistic where its slack is the lower one.
        set columns "%-6s %-16s %-7s %-6s %7s %7s %6s  %s"
        puts "differences over [format %.0f [expr {1000 * $limit}]] ps, with the worst path of each side"
        puts $rule
        puts [string trimright [format $columns mode corner group check model flat diff ""]]
        puts $rule
        if {![llength $over]} { puts "none" }
        foreach entry $over {
            lassign $entry mode corner pattern check model flat
            set side [expr {$model < $flat ? "model pessimistic" : "model optimistic"}]
            puts [format $columns $mode $corner $pattern $check [format %.3f $model] [format %.3f $flat] \
                [format %+.0f [expr {1000.0 * ($model - $flat)}]] $side]
            foreach source {model flat} {
                if {![dict exists $paths $mode $corner $source $pattern $check]} {
                    puts "    no worst $check path of $pattern in $source, $mode, $corner"
                    incr missing
                    continue
                }
                lassign [dict get $paths $mode $corner $source $pattern $check] start end slack
                puts [format "    %-5s %8.3f  %s to %s" $source $slack $start $end]
            }
        }
        puts $rule
        if {$missing} { exit 1 }
    }
    default { flow_fail "CORRELATION_ROLE is $role, not flat, model or table" }
}

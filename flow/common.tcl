set flow_dir [file dirname [info script]]
set stage_start [clock seconds]
source [file join $flow_dir settings.tcl]

proc flow_fail {message} {
    puts stderr "ERROR: $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} { flow_fail "missing $path" }
    return $path
}

# Slow corner of the approved subset, and the SRAM's own view from the kit. From the clock tree on,
# stages name their corners, and each is read with its own SRAM view.
proc read_libraries {{corners {}}} {
    set scoped [llength $corners]
    set ::corners_scoped $scoped
    if {$scoped} {
        define_corners {*}$corners
    } else {
        set corners [list $::slow_corner]
    }
    foreach corner $corners {
        set lib_files [glob -nocomplain [file join $::approved_dir lib *$corner*.lib]]
        if {![llength $lib_files]} { flow_fail "no $corner Liberty in $::approved_dir/lib" }
        lappend lib_files [need_file [dict get $::sram_libs $corner]]
        set scope [expr {$scoped ? [list -corner $corner] : {}}]
        foreach lib $lib_files { read_liberty {*}$scope $lib }
        dict set ::corner_libs $corner $lib_files
    }

    set dont_use $::layout_dont_use
    set channel [open [need_file [file join $::approved_dir dont_use.txt]]]
    foreach line [split [read $channel] \n] {
        set cell [lindex [split $line \t] 0]
        if {$cell ne ""} { lappend dont_use $cell }
    }
    close $channel

    # The subset's list also names the removed cells, which no loaded library holds.
    set cells {}
    foreach pattern $dont_use { lappend cells {*}[get_lib_cells -quiet */$pattern] }
    set_dont_use $cells
}

# One extraction of the routed layout, read at each corner of the session with that corner's
# capacitance. The nominal file is kept beside the corner files.
proc read_corner_parasitics {base} {
    extract_parasitics -ext_model_file [need_file $::rcx_rules]
    write_spef $base.spef
    set channel [open $base.spef]
    set nominal [read $channel]
    close $channel
    dict for {corner lib_files} $::corner_libs {
        set scale [dict get $::rc_spread $corner]
        if {[regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled] != 1} {
            flow_fail "no capacitance unit in $base.spef"
        }
        set channel [open ${base}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        unset scaled
        # Each mode has its own scene at the corner: func takes the corner's name, shift a prefix.
        if {$::corners_scoped} {
            foreach scene [sta::scenes] {
                if {[string match *$corner [$scene name]]} { read_spef -corner [$scene name] ${base}_$corner.spef }
            }
        } else {
            read_spef ${base}_$corner.spef
        }
    }
}

proc read_timing_constraints {} {
    read_sdc [need_file $::func_sdc]
    uplevel #0 [list source [file join $::flow_dir rc.tcl]]
}

# Behind the tree, functional and shift constraints are read once each, as two modes timed at every
# corner that was read. Functional mode comes first, so that commands without a scene time it.
# Sourcing the functional file twice in one session would keep the ideal-clock delays of the scan
# ports, which it adds rather than sets.
proc read_mode_constraints {} {
    set ::clock_tree_built 1
    set_mode func
    read_timing_constraints
    set_propagated_clock [all_clocks]
    read_sdc -mode shift [need_file $::shift_sdc]
    dict for {corner lib_files} $::corner_libs {
        define_scene shift_$corner -mode shift -liberty $lib_files
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

# Worst and total slack over every scene, in the session's time unit.
proc report_slack {label} {
    set figures {}
    foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    }
    puts [format "%-16s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f" $label {*}$figures]
}

# Each mode at each corner.
proc report_scene_slack {} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%-24s setup WNS %7.3f TNS %8.3f, hold WNS %7.3f TNS %8.3f" [$scene name] {*}$figures]
    }
}

# Hold repair names its buffers hold*. Their area is held against that of the standard cells, the
# macros left out.
proc report_hold_buffers {} {
    set count 0
    set hold_area 0.0
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match sg13g2_fill* [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]] && [string match sg13g2_buf_* [$master getName]]} {
            incr count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
        $count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

# Wall time and peak memory of the session, for the run record.
proc report_stage_use {name} {
    set peak ?
    set channel [open /proc/self/status]
    foreach line [split [read $channel] \n] {
        if {[regexp {^VmHWM:\s+(\d+)} $line -> kilobytes]} { set peak [expr {$kilobytes / 1024}] }
    }
    close $channel
    puts [format "stage %s: %d s wall, %s MB peak" $name [expr {[clock seconds] - $::stage_start}] $peak]
}

proc open_stage {name} {
    read_db [need_file [file join $::layout_dir $name.odb]]
}

proc save_stage {name {with_def 0}} {
    file mkdir $::layout_dir
    write_db [file join $::layout_dir $name.odb]
    if {$with_def} { write_def [file join $::layout_dir $name.def] }
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} { lappend found $inst }
    }
    return $found
}

# The netlist reader keeps the escapes of bus brackets in instance names (u_a.b\[0\].c).
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

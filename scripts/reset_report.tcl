source [file join [file dirname [info script]] .. flow common.tcl]

set stage [setting STAGE final]
set parasitics [setting PARASITICS extracted]
set report_corners [list $slow_corner $typical_corner $fast_corner]
set failures 0

proc fail_item {message} {
    puts "FAIL $message"
    incr ::failures
}

# DESIGN AND TIMING
open_stage $stage
set reports [file join $layout_dir reports]
file mkdir $reports
read_libraries $report_corners
read_mode_constraints
switch -- $parasitics {
    placement { estimate_parasitics -placement }
    extracted { read_corner_parasitics [file join $reports reset_$stage] }
    default { flow_fail "PARASITICS is $parasitics, not placement or extracted" }
}
set block [ord::get_db_block]

set channel [open [file join $reports reset_$stage.rpt] w]
proc out {text} {
    puts $text
    puts $::channel $text
}
out "Reset report of $stage, parasitics from $parasitics"

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# TREES
# From each synchronizer's test-mode select through every buffer and inverter to the loads, with
# the number of cells on the way to each load.
set trees {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match $reset_sync_pattern $name]} continue
    regexp {^(.*)\.stage2} $name -> prefix
    # Repair may have put a buffer between the second stage and the select.
    set select ""
    set front [list [[output_of $inst] getNet]]
    while {$select eq "" && [llength $front]} {
        set front [lassign $front net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[[$load getInst] getMaster] getName]
            if {[string match sg13g2_mux2_* $master]} { set select [$load getInst] }
            if {[string match sg13g2_buf_* $master]} { lappend front [[output_of [$load getInst]] getNet] }
        }
    }
    if {$select eq ""} {
        fail_item "$prefix: no test-mode select behind its second stage"
        continue
    }
    set cells {}
    set loads {}
    set front [list [list [[output_of $select] getNet] 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net depth
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend cells $inst
                lappend front [list [[output_of $inst] getNet] [expr {$depth + 1}]]
            } else {
                lappend loads [list $load $depth]
            }
        }
    }
    dict set trees $prefix [list $cells $loads]
    set prefix_select($prefix) $select
}
if {[dict size $trees] != [dict size $reset_trees]} {
    fail_item "found [dict size $trees] reset trees, the settings name [dict size $reset_trees]"
}

# PORT NETS
# From each reset port forward through buffers and gates to the synchronizers and selects. In shift
# mode the port releases the registers through these nets, so a hold buffer here counts as one on
# the tree.
set selects [dict create]
dict for {prefix tree} $trees { dict set selects [$prefix_select($prefix) getName] 1 }
out ""
out [format "  %-38s %8s %12s" "port net to the synchronizers" cells "hold buffers"]
foreach port {pix_rst_n apb_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail_item "no net on the port $port"
        continue
    }
    set cells {}
    set seen [dict create]
    set front [list [$bterm getNet]]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[dict exists $seen [$inst getName]] || [dict exists $selects [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} continue
            lappend cells $inst
            set output [output_of $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
        }
    }
    set hold [llength [lsearch -all -inline [lmap inst $cells { plain_name $inst }] hold*]]
    out [format "  %-38s %8d %12d" $port [llength $cells] $hold]
    if {$hold} { fail_item "$port: $hold hold buffers between the port and the synchronizers" }
}

# STRUCTURE
out ""
out [format "  %-38s %6s %8s %6s %12s" tree loads buffers depth "hold buffers"]
dict for {prefix tree} $trees {
    lassign $tree cells loads
    set depths [lmap entry $loads { lindex $entry 1 }]
    set depth [tcl::mathfunc::max 0 {*}$depths]
    set hold [llength [lsearch -all -inline [lmap inst $cells { plain_name $inst }] hold*]]
    out [format "  %-38s %6d %8d %6d %12d" $prefix [llength $loads] [llength $cells] $depth $hold]
    if {$depth > $reset_max_depth} { fail_item "$prefix: $depth buffers to a load, over $reset_max_depth" }
    if {$hold} { fail_item "$prefix: $hold hold buffers on the tree" }
}

# ARRIVAL
# Rising arrival at each load, which is the release, from the synchronizer's clock edge in func mode.
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {![string match "(pix_clk ^)*" $line] && ![string match "(apb_clk ^)*" $line]} continue
        if {[lindex $line 2] eq "r" && [scan [lindex $line 3] %f:%f early late] == 2} { return $late }
    }
    return ""
}
out ""
out "Release arrival at the loads in func mode, ns from the clock edge at the port"
out [format "  %-38s %-18s %9s %9s %9s" tree corner "min" "mean" "max"]
dict for {prefix tree} $trees {
    lassign $tree cells loads
    set step [expr {max(1, [llength $loads] / 400)}]
    foreach corner $report_corners {
        set times {}
        for {set index 0} {$index < [llength $loads]} {incr index $step} {
            set iterm [lindex [lindex $loads $index] 0]
            set time [arrival [get_pins [string map {\\ {}} [$iterm getName]]] $corner]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} {
            fail_item "$prefix: no release arrival at $corner"
            continue
        }
        set times [lsort -real $times]
        out [format "  %-38s %-18s %9.3f %9.3f %9.3f" $prefix $corner [lindex $times 0] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
}
out "  (every load up to 400 a tree, at an even step)"

# RECOVERY AND REMOVAL
# Worst slack of the asynchronous checks at each tree's reset pins, recovery at slow and removal at
# fast, in both modes.
out ""
out "Recovery (setup side) and removal (hold side) at the reset pins, worst slack in ns"
out [format "  %-38s %-7s %10s %10s" tree mode "recovery" "removal"]
dict for {prefix tree} $trees {
    lassign $tree cells loads
    set pins {}
    foreach entry $loads {
        set iterm [lindex $entry 0]
        if {[[$iterm getMTerm] getName] eq "RESET_B"} { lappend pins [get_pins [string map {\\ {}} [$iterm getName]]] }
    }
    if {![llength $pins]} continue
    foreach mode {func shift} {
        set prefix_scene [expr {$mode eq "func" ? "" : "shift_"}]
        set figures {}
        foreach {side corner} [list max $slow_corner min $fast_corner] {
            set paths [find_timing_paths -path_delay $side -scene $prefix_scene$corner -group_path_count 1 -to $pins]
            if {[llength $paths]} {
                lappend figures [format %.3f [get_property [lindex $paths 0] slack]]
            } else {
                lappend figures -
            }
        }
        out [format "  %-38s %-7s %10s %10s" $prefix $mode {*}$figures]
        foreach figure $figures {
            if {$figure ne "-" && $figure < 0} { fail_item "$prefix: negative slack $figure in $mode" }
        }
    }
}

close $channel
if {$failures} {
    puts "reset report: $failures failures"
    exit 1
}
puts "reset report: no failures"

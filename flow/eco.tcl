source [file join [file dirname [info script]] common.tcl]

open_stage 11_detail_route
read_libraries $timing_corners
read_mode_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports

proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc instance_nets {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict lappend found [$inst getName] [$net getName] }
        }
    }
    return $found
}

proc routed_violations {report} {
    set channel [open [need_file $report]]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# TIMING BEFORE
read_corner_parasitics [file join $layout_dir 12_eco_before]
report_slack "before eco"
report_scene_slack
set before [instance_state]
set nets_before [instance_nets]

# REPAIR
# Margins at the sign-off corners and RC spread, as derived in the layout notes.
global_route -start_incremental

# TIED MACRO PINS
# The timer takes a net that carries a constant as ideal and gives it no slew, but sign-off times it.
# Synthesis leaves one tie cell of each kind, so a buffered tie net can run along a macro's pin edge
# and past it: in run r7 one buf_2 drove eight pins over 345 um and reached 0.63 ns at the slow corner
# against the macro's 0.595 ns. Every buffer or inverter of a tie tree that drives a macro pin gets
# the drive of its family's tied_macro_drive cell.
proc tie_tree_drivers {} {
    set block [ord::get_db_block]
    set front {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { lappend front $inst }
    }
    set found {}
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set into_macro 0
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set cell [$load getInst]
                    if {[[$cell getMaster] isBlock]} { set into_macro 1; continue }
                    if {[dict exists $seen [$cell getName]]} continue
                    if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
                        dict set seen [$cell getName] 1
                        lappend next $cell
                    }
                }
                if {$into_macro} { lappend found $inst }
            }
        }
        set front $next
    }
    return $found
}

set tied_resized 0
foreach inst [tie_tree_drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> family drive]} continue
    if {$drive >= [dict get $tied_macro_drive $family]} continue
    set stronger [[ord::get_db] findMaster sg13g2_${family}_[dict get $tied_macro_drive $family]]
    if {$stronger eq "NULL" || ![$inst swapMaster $stronger]} { flow_fail "can't resize [$inst getName]" }
    incr tied_resized
}
puts "eco: $tied_resized drivers of tied macro pins resized"

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
# Ends that already meet the margin get no padding, so a layout that needs no repair is left as it was.
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again

# CHANGES
# Every instance that is new, gone, resized or moved, with the nets on its pins.
set after [instance_state]
set changes {}
set touched [dict create]
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend changes "added $name [lindex $state 0]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        lappend changes "resized $name [lindex [dict get $before $name] 0] -> [lindex $state 0]"
    } else {
        continue
    }
    dict set touched $name 1
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend changes "removed $name [lindex $state 0]"
        dict set touched $name 1
    }
}

if {[llength $changes]} {
    # Only the new and resized cells may move; every other cell is held where it was routed.
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement

    set now [instance_state]
    dict for {name state} $now {
        if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [lrange $state 1 end]} {
            lappend changes "moved $name to [lrange $state 1 end]"
            dict set touched $name 1
        }
    }

    # The wires of every net on a changed cell are taken up and routed again.
    set nets [dict create]
    dict for {name flag} $touched {
        if {[dict exists $nets_before $name]} {
            foreach net_name [dict get $nets_before $name] {
                set net [$block findNet $net_name]
                if {$net ne "NULL"} { dict set nets $net_name $net }
            }
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $nets] nets rerouted"
    global_route -end_incremental

    set drc_report [file join $reports eco_drc.rpt]
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc $drc_report -verbose 1
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set antennas [check_antennas -report_file [file join $reports eco_antennas.rpt]]
        puts "eco antenna round $round: $antennas violations"
        if {!$antennas} break
        repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
        check_placement
        detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
            -output_drc $drc_report -verbose 1
    }
    set antennas [check_antennas -report_file [file join $reports eco_antennas.rpt]]
    set violations [routed_violations $drc_report]
} else {
    global_route -end_incremental
    set antennas [check_antennas -report_file [file join $reports eco_antennas.rpt]]
    set violations 0
}

# CHANGE LIST
set channel [open [file join $reports eco_changes.txt] w]
foreach change $changes { puts $channel $change }
close $channel
foreach change $changes { puts "eco change: $change" }
puts "eco: [llength $changes] changes, $violations router violations, $antennas antenna violations"

save_stage 12_eco 1

# TIMING AFTER
read_corner_parasitics [file join $layout_dir 12_eco]
report_slack "after eco"
report_scene_slack
foreach corner $timing_corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > [file join $reports eco_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > [file join $reports eco_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports eco_limits.rpt]
report_hold_buffers
report_design_area
report_stage_use eco

if {$violations || $antennas} { flow_fail "the ECO left $violations router and $antennas antenna violations" }

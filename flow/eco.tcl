source [file join [file dirname [info script]] common.tcl]

open_stage 11_sram_lead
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

# CLOCK LEAVES
# The global route stage pads the early leaves on estimated wires, which time the long clock wires
# up to 15% slower than extraction does, so a leaf can end up to 30 ps further ahead, or a padded one
# up to 0.10 ns behind, than it was measured there. The leaves are measured again on the extraction,
# the early ones padded and the late padded ones trimmed.
global_route -start_incremental
source [file join $flow_dir clock_balance.tcl]
balance_leaves eco 1

# REPAIR
# Margins at the sign-off corners and RC spread, as derived in the layout notes.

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

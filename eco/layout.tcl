source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db [need_file $eco_start]
read_libraries $timing_corners
read_mode_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
set reports [file join $layout_dir reports]
file mkdir $reports
source [need_file $eco_patch]
global_route -start_incremental

# The netlist reader kept the escapes of bus brackets in instance names.
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { flow_fail "no instance $name in the start database" }
    return $inst
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "no pin $pin on [$inst getName]" }
    return $iterm
}

proc is_antenna {iterm} {
    return [string equal [[[$iterm getInst] getMaster] getName] $::antenna_diode]
}

proc output_terms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

# A cell whose outputs reach no pin but antenna diodes, and no port.
proc is_dead {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp $::eco_state_cells $master]} { return 0 }
    set outputs [output_terms $inst]
    if {![llength $outputs]} { return 0 }
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load getInst] ne $inst && ![is_antenna $load]} { return 0 }
        }
    }
    return 1
}

proc instance_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

set before [instance_state]
set touched_nets [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched_nets [$net getName] $net }
}

# CONE INPUTS
# A register's output is joined at its own pin. A port is joined behind its input buffer, so the
# port keeps one load.
set layout_net [dict create]
foreach leaf $patch_leaves {
    lassign $leaf synth_net kind source pin
    if {$kind eq "state"} {
        set net [[find_pin [find_instance $source] $pin] getNet]
    } else {
        set bterm [$block findBTerm $source]
        if {$bterm eq "NULL"} { flow_fail "no port $source" }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $loads 0] getInst]
            set net [[lindex [output_terms $buffer] 0] getNet]
        }
    }
    if {$net eq "NULL"} { flow_fail "cone input $synth_net has no net in the start database" }
    dict set layout_net $synth_net $net
    touch $net
}

# NEW CELLS
foreach entry $patch_nets {
    lassign $entry synth_net name
    if {[$block findNet $name] ne "NULL"} { flow_fail "net $name is already in the start database" }
    dict set layout_net $synth_net [odb::dbNet_create $block $name]
}
set new_cells {}
foreach entry $patch_cells {
    lassign $entry name master_name synth_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { flow_fail "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin synth_net} $pins {
        if {![dict exists $layout_net $synth_net]} { flow_fail "pin $pin of $synth_name has no net" }
        [find_pin $inst $pin] connect [dict get $layout_net $synth_net]
    }
    lappend new_cells $inst
}

# ENDPOINTS
# Each changed register input leaves its old net for the new cone. The drivers of the old nets are
# where the search for dead gates starts.
set candidates {}
foreach entry $patch_endpoints {
    lassign $entry name pin synth_net
    set iterm [find_pin [find_instance $name] $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $layout_net $synth_net]
    touch $old_net
    foreach driver [$old_net getITerms] {
        if {[$driver isOutputSignal]} { lappend candidates [$driver getInst] }
    }
    puts "eco: $name/$pin moved from [$old_net getName] to [[dict get $layout_net $synth_net] getName]"
}

# DEAD GATES
# Removed one after another back through the old cones, with the diodes on their outputs. A gate
# that still drives anything else stays.
set removed {}
while {[llength $candidates]} {
    set next {}
    foreach inst [lsort -unique $candidates] {
        if {[lsearch -exact $new_cells $inst] >= 0 || ![is_dead $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[is_antenna $load]} {
                        lappend removed [list [[$load getInst] getName] $::antenna_diode]
                        odb::dbInst_destroy [$load getInst]
                    }
                }
            } else {
                lappend inputs $net
            }
        }
        set outputs [lmap iterm [output_terms $inst] {$iterm getNet}]
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {$net ne "NULL"} {
                dict unset touched_nets [$net getName]
                odb::dbNet_destroy $net
            }
        }
        foreach net $inputs {
            touch $net
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { lappend next [$driver getInst] }
            }
        }
    }
    set candidates $next
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed as dead"

# FAN-OUT OF THE CONE INPUTS
# Synthesis buffers inside the copied cones were dropped, so an input net can now carry more loads
# than the library allows. Its new loads then move behind a buffer of their own, which the net takes
# as one load, or which the port drives where its input buffer's net is already full.
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_antenna $iterm]} { lappend loads $iterm }
    }
    return $loads
}
set buffer_master [$db findMaster $eco_input_buffer]
set split 0
foreach leaf $patch_leaves {
    lassign $leaf synth_net kind source
    set net [dict get $layout_net $synth_net]
    set loads [signal_loads $net]
    if {[llength $loads] <= $eco_max_fanout} continue
    set moving [lmap iterm $loads {expr {[lsearch -exact $new_cells [$iterm getInst]] >= 0 ? $iterm : [continue]}}]
    set source_net $net
    if {[llength $loads] - [llength $moving] + 1 > $eco_max_fanout} {
        if {$kind ne "port"} { flow_fail "cone input [$net getName] has no room for one more load" }
        set source_net [[$block findBTerm $source] getNet]
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_input_buffer_$split]
    set buffered [odb::dbNet_create $block eco_input_net_$split]
    [find_pin $buffer A] connect $source_net
    [find_pin $buffer X] connect $buffered
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $buffered
    }
    touch $source_net
    lappend new_cells $buffer
    puts "eco: [llength $moving] new loads of [$net getName] moved behind [$buffer getName]"
    incr split
}

# PLACEMENT
# Each new cell starts at the mean of the pins it joins, new cells' pins taking their last place.
proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [$block getCoreArea]
foreach inst $new_cells {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set round 0} {$round < $eco_placement_rounds} {incr round} {
    set moved 0
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [pin_location $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {!$count} { flow_fail "new cell [$inst getName] joins no other pin" }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        lassign [$inst getLocation] old_x old_y
        set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
        $inst setLocation $x $y
    }
    if {$moved < [dbu 0.5]} break
}

# Fill is taken out, the new cells are legalized with every other cell locked, and each fill cell
# that the new cells do not cover goes back to its place under its own name.
set fill_pattern "^([join $fill_cells |])\$"
set fill_kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $fill_pattern $master]} {
        lappend fill_kept [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set targets [dict create]
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
    dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set displacements {}
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] legal_x legal_y
    lappend displacements [microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
}
set displacements [lsort -real $displacements]
puts [format "eco: new cells legalized within %.1f um of their targets, median %.1f um" \
    [lindex $displacements end] [lindex $displacements [expr {[llength $displacements] / 2}]]]


# GLOBAL ROUTES
# Only the nets whose pins changed lose their wires.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# TIMING OF THE PATCH
# Estimated from the global routes. Every start cell and net is held, so repair can only work on
# the new cells and their nets.
estimate_parasitics -global_routing
report_slack "patch placed"
set patch_nets_held {}
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]]} { lappend patch_nets_held $net }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} { $inst setDoNotTouch 1 }
}
foreach net $patch_nets_held { $net setDoNotTouch 1 }
set cells_before_repair [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    } elseif {[lsearch -exact $new_cells $inst] < 0} {
        lappend new_cells $inst
        puts "eco: repair added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach net $patch_nets_held { $net setDoNotTouch 0 }
if {[llength [$block getInsts]] != $cells_before_repair} {
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            touch $net
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
}
global_route -end_incremental

# FILL BACK IN PLACE
set covered {}
foreach inst $new_cells { lappend covered [$inst getBBox] }
set displaced {}
foreach entry $fill_kept {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set hit 0
    foreach box $covered {
        if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
            set hit 1
            break
        }
    }
    if {$hit} {
        lappend displaced [list $name $master_name]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
unset fill_kept
check_placement

# DETAILED ROUTES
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

# FILL
# Gaps left by the dead gates and round the new cells. The new fill cells take a prefix of their
# own, since the default names count along the rows and would reuse names of displaced fill.
filler_placement -prefix ECO_FILL_ $fill_cells
foreach pin $supply_pins {
    add_global_connection -net $supply_net -pin_pattern "^[regsub -all {[!]} $pin {\\&}]\$" -power
}
foreach pin $ground_pins {
    add_global_connection -net $ground_net -pin_pattern "^[regsub -all {[!]} $pin {\\&}]\$" -ground
}
global_connect
check_placement -verbose

# CHANGE LIST
set after [instance_state]
set changes [dict create added {} removed {} moved {} resized {}]
dict for {name state} $after {
    if {![dict exists $before $name]} {
        dict lappend changes added "$name [lindex $state 0]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        dict lappend changes resized "$name [lindex [dict get $before $name] 0] [lindex $state 0]"
    } elseif {[lrange [dict get $before $name] 1 end] ne [lrange $state 1 end]} {
        dict lappend changes moved "$name [lrange $state 1 end]"
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} { dict lappend changes removed "$name [lindex $state 0]" }
}
set channel [open [file join $reports eco_changes.txt] w]
dict for {kind entries} $changes {
    foreach entry $entries { puts $channel "$kind $entry" }
}
puts $channel "rerouted [lsort [dict keys $touched_nets]]"
close $channel
set fill_added 0
foreach entry [dict get $changes added] {
    if {[regexp $fill_pattern [lindex $entry 1]]} { incr fill_added }
}
puts [format "eco: %d cells added (%d of them fill), %d removed (%d displaced fill), %d resized, %d moved, %d nets rerouted" \
    [llength [dict get $changes added]] $fill_added [llength [dict get $changes removed]] [llength $displaced] \
    [llength [dict get $changes resized]] [llength [dict get $changes moved]] [dict size $touched_nets]]

# CHECKS
drt::check_drc -output_file $drc_report
set channel [open [need_file $drc_report]]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $reports final_antennas.rpt]]
puts "final: $violations rule violations, $antennas antenna violations"

# OUTPUTS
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
    report_checks -path_delay min_max -corner $corner -through [get_pins -quiet eco_*/*] -digits 3 \
        > [file join $reports patch_paths_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_limits.rpt]
report_hold_buffers
report_design_area
report_stage_use eco_layout

if {[llength [dict get $changes moved]] || [llength [dict get $changes resized]]} {
    flow_fail "the ECO moved or resized cells of the start database"
}
if {$violations || $antennas} { flow_fail "$violations rule and $antennas antenna violations after the ECO" }

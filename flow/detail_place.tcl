source [file join [file dirname [info script]] common.tcl]

open_stage 7_scan_stitch
read_libraries
read_timing_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

proc fanout_of {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind, and placement buffers their nets across the die, with
# inverters in pairs. Each tree goes: every pin that it ends on is tied again to a cell of its own
# constant, and then each tied pin gets a tie cell of its own beside it, so that no constant net
# carries a buffer or an inverter.
set tie_cells [dict create]
foreach tie_pin $tie_pins {
    lassign [split $tie_pin /] cell pin
    dict set tie_cells $cell $pin
}
set tie_of_value [dict create]
set tree_cells {}
set tied_ends {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $tie_cells $cell]} continue
    set high [string match *tiehi $cell]
    dict set tie_of_value $high $inst
    set front [list [list [$inst findITerm [dict get $tie_cells $cell]] $high]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry output value
        if {[$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set cell_name [[[$load getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $cell_name -> family]} {
                lappend tree_cells [$load getInst]
                set onward [expr {$family eq "inv" ? !$value : $value}]
                lappend front [list [[$load getInst] findITerm [expr {$family eq "inv" ? "Y" : "X"}]] $onward]
            } else {
                lappend tied_ends [list $load $value]
            }
        }
    }
}
foreach value {0 1} {
    if {![dict exists $tie_of_value $value]} { flow_fail "no tie cell for the constant $value" }
    set tie_net($value) [[[dict get $tie_of_value $value] findITerm [dict get $tie_cells [[[dict get $tie_of_value $value] getMaster] getName]]] getNet]
}
foreach entry $tied_ends {
    lassign $entry load value
    $load disconnect
    $load connect $tie_net($value)
}
foreach inst [lsort -unique $tree_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "tie trees: [llength [lsort -unique $tree_cells]] buffers and inverters removed, [llength $tied_ends] pins tied again"
foreach tie_pin $tie_pins {
    lassign [split $tie_pin /] cell pin
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$pin
}

# REPAIR
# Slew, load and fanout, which also builds the trees of scan_en and the resets. The functional
# constraints hold scan_en at 0, and repair leaves a constant net alone, so the case is lifted
# while it runs.
estimate_parasitics -placement
puts "scan_en drives [fanout_of $scan_enable_port] pins before repair"
set scan_enable_case [sta::pin_case_logic_value [sta::get_port_pin [get_ports $scan_enable_port]]]
if {$scan_enable_case in {0 1}} { unset_case_analysis [get_ports $scan_enable_port] }
repair_design
if {$scan_enable_case in {0 1}} { set_case_analysis $scan_enable_case [get_ports $scan_enable_port] }
set fanout [fanout_of $scan_enable_port]
puts "scan_en drives $fanout pins after repair"
if {$fanout > $max_port_fanout} { flow_fail "scan_en still drives $fanout pins" }

# LEGALIZE
# The legalizer takes every blockage as hard, so the partial ones in the channels, which have
# steered the global placement, go before it.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
set reports [file join $layout_dir reports]
file mkdir $reports
estimate_parasitics -placement
report_design_area > [file join $reports placed_area.rpt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end > [file join $reports placed_endpoints.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > [file join $reports placed_setup.rpt]
report_worst_slack -max > [file join $reports placed_worst_slack.rpt]
report_tns > [file join $reports placed_tns.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports placed_limits.rpt]
report_design_area
report_worst_slack -max
report_tns

save_stage 7_detail_place

source [file join [file dirname [info script]] common.tcl]

open_stage 5_power_grid
read_libraries
read_timing_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# CONE PADDING
# Free sites on either side of every cell in the logic cone of the named registers' data inputs, up
# to other registers, macros and clock gates.
set padded {}
foreach {pattern sites} $place_cone_padding {
    set block [ord::get_db_block]
    set front {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL"} { lappend front $net }
    }
    if {![llength $front]} { flow_fail "no register matches $pattern" }
    set seen [dict create]
    set cells {}
    while {[llength $front]} {
        set front [lassign $front net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_(sdf|slgcp|tie)} [$master getName]]} continue
            lappend cells [$inst getName]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend front [$input getNet] }
            }
        }
    }
    set_placement_padding -instances [get_cells $cells] -left $sites -right $sites
    puts "cone padding: [llength $cells] cells before $pattern get $sites sites on either side"
}

# PLACE
set options [list -density $place_density -random_seed $place_seed]
if {$place_routability_driven} { lappend options -routability_driven }
if {$place_timing_driven} { lappend options -timing_driven }
global_placement {*}$options

save_stage 6_global_place

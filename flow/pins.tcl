source [file join [file dirname [info script]] common.tcl]

open_stage 2_macros
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# PIN ORDER
set channel [open [need_file $pin_order_file]]
set order [dict create north {} west {}]
set listed {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![dict exists $order [lindex $line 0]]} {
        flow_fail "$pin_order_file: can't read '$line'"
    }
    lassign $line edge pin
    if {[dict exists $listed $pin]} { flow_fail "$pin_order_file: $pin is listed twice" }
    dict set listed $pin $edge
    dict lappend order $edge $pin
}
close $channel

set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} continue
    lappend ports [$bterm getName]
}
set missing [lmap port $ports { if {[dict exists $listed $port]} continue; set port }]
set extra [lmap pin [dict keys $listed] { if {$pin in $ports} continue; set pin }]
if {[llength $missing]} { flow_fail "ports not in $pin_order_file: $missing" }
if {[llength $extra]} { flow_fail "pins in $pin_order_file that the design lacks: $extra" }

# NORTH
# Input group from the west end of the window, output group to the east end.
set north [dict get $order north]
set inputs [lsearch -all -inline -glob $north in_*]
set outputs [lsearch -all -inline -not -glob $north in_*]
if {$north ne [concat $inputs $outputs]} { flow_fail "north pins: in_* must all stand west of out_*" }
set span [expr {([llength $north] - 2) * $pin_pitch + $north_group_gap}]
if {$span > $north_window} { flow_fail "north pins span $span um, more than $north_window um" }

# A pin given on the die edge is moved half its length inward, and each move would be told.
suppress_message PPL 70

set die_top [microns [$die yMax]]
set center [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set x [expr {round(($center - $span / 2) / $track_pitch_x) * $track_pitch_x}]
foreach pin $north {
    if {$pin eq [lindex $outputs 0]} { set x [expr {$x - $pin_pitch + $north_group_gap}] }
    place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

# WEST
# Centred in the north band, between the tops of the SRAM columns and the core's north edge.
set band_bottom 0
foreach inst [sram_instances] { set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}] }
set band_bottom [microns $band_bottom]
set band_top [microns [$core yMax]]
set west [dict get $order west]
set span [expr {([llength $west] - 1) * $west_pin_pitch}]
if {$span > $band_top - $band_bottom} { flow_fail "west pins span $span um, more than the north band" }

set die_west [microns [$die xMin]]
set y [expr {round((($band_bottom + $band_top) / 2 - $span / 2) / $track_pitch_y) * $track_pitch_y}]
foreach pin $west {
    place_pin -pin_name $pin -layer $west_pin_layer -location [list $die_west $y] -force_to_die_boundary
    set y [expr {$y + $west_pin_pitch}]
}

foreach clock $west_band_clocks {
    set box [[$block findBTerm $clock] getBBox]
    if {[microns [$box yMin]] < $band_bottom} { flow_fail "$clock lies below the north band" }
}
save_stage 3_pins

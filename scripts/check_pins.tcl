source flow/settings.tcl

proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] pins: $text"
    exit [expr {$ok ? 0 : 1}]
}

# INPUTS
set def_file [setting DEF [file join $layout_dir final.def]]
set pin_order_file [setting PIN_ORDER $pin_order_file]
foreach path [list $def_file $pin_order_file $tech_lef $cell_lef $sram_lef] {
    if {![file readable $path]} { verdict 0 "missing $path" }
}

# Lines are "edge name", west to east along the north and south edges and south to north along
# the west and east ones.
set sides {north west south east}
set order [dict create]
set listed [dict create]
set channel [open $pin_order_file]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} fields] || $fields != 2 || [lindex $line 0] ni $sides} {
        verdict 0 "$pin_order_file:$number: can't read '$line'"
    }
    lassign $line side name
    if {[dict exists $listed $name]} { verdict 0 "$pin_order_file:$number: $name listed twice" }
    dict set listed $name $side
    dict lappend order $side $name
}
close $channel
if {![dict size $listed]} { verdict 0 "$pin_order_file lists no pin" }

if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $def_file
} message]} {
    verdict 0 "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { verdict 0 "$def_file holds no design" }
set units [$block getDefUnits]
set die [$block getDieArea]
proc um {dbu} { format %.2f [expr {double($dbu) / $::units}] }

# PORTS
set problems {}
set boxes [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
        lappend problems "$name unplaced"
        continue
    }
    if {[llength $bpins] > 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        lappend problems "$name has more than one shape"
    }
    dict set boxes $name [lindex [[lindex $bpins 0] getBoxes] 0]
    if {![dict exists $listed $name]} { lappend problems "$name not in $pin_order_file" }
}
dict for {name side} $listed {
    if {![dict exists $boxes $name] && "$name unplaced" ni $problems} { lappend problems "$name listed but not in the layout" }
}

# SIDES AND ORDER
set layer_of [dict create north $north_pin_layer south $north_pin_layer west $west_pin_layer east $west_pin_layer]
set figures {}
set ends [dict create]
dict for {side names} $order {
    set positions {}
    set found {}
    foreach name $names {
        if {![dict exists $boxes $name]} continue
        lappend found $name
        set box [dict get $boxes $name]
        set on_side [switch $side {
            north { expr {[$box yMax] == [$die yMax]} }
            south { expr {[$box yMin] == [$die yMin]} }
            west  { expr {[$box xMin] == [$die xMin]} }
            east  { expr {[$box xMax] == [$die xMax]} }
        }]
        if {!$on_side} { lappend problems "$name not on the $side edge" }
        set layer [[$box getTechLayer] getName]
        if {$layer ne [dict get $layer_of $side]} { lappend problems "$name on $layer" }
        lappend positions [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    }
    set out_of_order {}
    foreach previous [lrange $positions 0 end-1] next [lrange $positions 1 end] name [lrange $found 1 end] {
        if {$next <= $previous} { lappend out_of_order $name }
    }
    if {[llength $out_of_order]} {
        lappend problems "$side edge out of order at [join [lrange $out_of_order 0 4] {, }]"
    }
    if {[llength $positions]} {
        lappend figures "[llength $names] $side from [um [lindex $positions 0]] to [um [lindex $positions end]] um"
        dict set ends $side [list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
    }
}

# NORTH WINDOW
# The window is centred on the north edge.
if {[dict exists $ends north]} {
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set half [expr {$north_window / 2.0 * $units}]
    lassign [dict get $ends north] west_end east_end
    if {$west_end - $centre < -$half || $east_end - $centre > $half} {
        lappend problems [format "north pins from %s to %s um, outside the %.0f um window from %s to %s um" \
            [um $west_end] [um $east_end] $north_window [um [expr {$centre - $half}]] [um [expr {$centre + $half}]]]
    }
    lappend figures [format "north span %s um in the %.0f um window from %s to %s um" [um [expr {$east_end - $west_end}]] \
        $north_window [um [expr {$centre - $half}]] [um [expr {$centre + $half}]]]
}

verdict [expr {![llength $problems]}] [format "%d ports against %s: %s%s" [dict size $boxes] $pin_order_file \
    [join $figures ", "] [expr {[llength $problems] ? "; wrong: [join [lrange $problems 0 5] {; }]" : ""}]]

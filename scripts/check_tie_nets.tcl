source flow/settings.tcl

proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] tie nets: $text"
    exit [expr {$ok ? 0 : 1}]
}

# INPUTS
set def_file [setting DEF [file join $layout_dir final.def]]
foreach path [list $def_file $tech_lef $cell_lef $sram_lef] {
    if {![file readable $path]} { verdict 0 "missing $path" }
}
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

# TIE NETS
# Every load of a tie cell must be the tied pin itself, never a buffer or an inverter that passes the
# constant on. A spare buffer or inverter, whose output is open, is a tied pin like any other.
proc drives_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { return 1 } }
        if {[llength [[$iterm getNet] getBTerms]]} { return 1 }
    }
    return 0
}
set tie_outputs [dict create]
foreach tie_pin $tie_pins {
    lassign [split $tie_pin /] cell pin
    dict set tie_outputs $cell $pin
}
set ties 0
set loads 0
set widest 0
set farthest 0.0
set faults {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $tie_outputs $cell]} continue
    incr ties
    set output [$inst findITerm [dict get $tie_outputs $cell]]
    if {$output eq "NULL"} { verdict 0 "[$inst getName] ($cell) has no pin [dict get $tie_outputs $cell]" }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] tie_x tie_y
    set fanout 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        incr fanout
        set load_cell [[[$load getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $load_cell] && [drives_loads [$load getInst]]} {
            lappend faults "[$inst getName] drives [[$load getInst] getName] ($load_cell)"
        }
        lassign [$load getAvgXY] found x y
        if {!$found} { lassign [[$load getInst] getLocation] x y }
        set distance [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / double($units)}]
        if {$distance > $farthest} { set farthest $distance }
    }
    incr loads $fanout
    if {$fanout > $widest} { set widest $fanout }
}

if {!$ties} { verdict 0 "no tie cell in $def_file" }
set summary [format "%d tie cells, %d tied pins, at most %d pins a tie, farthest pin %.1f um" \
    $ties $loads $widest $farthest]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] { puts "  $fault" }
    verdict 0 "[llength $faults] buffers or inverters fed by a tie cell; $summary"
}
verdict 1 $summary

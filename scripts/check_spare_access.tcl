source flow/settings.tcl

proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] spare access: $text"
    exit [expr {$ok ? 0 : 1}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc connections {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# The detailed route stops with DRT-0073 on the first pin that it can't reach, and warns of some more.
proc route_spares {} {
    set ::route_failed [catch {
        global_route
        detailed_route -droute_end_iter 0 -verbose 0
    } ::route_message]
}

proc unreached_pins {output} {
    return [lmap {- inst pin} [regexp -all -inline {No access point for (\S+)/(\S+) \(} $output] { string cat $inst/$pin }]
}

# INPUTS
# DEF is the copy made by scripts/spare_access_def.py, with every base wire held as special wiring.
set def_file [setting DEF build/checks/spare_access.def]
set spares_file [setting SPARES [file join $layout_dir spares.txt]]
foreach path [list $def_file $spares_file $tech_lef $cell_lef $sram_lef] {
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

# A regular net that still has wires would be ripped up or moved by the router, so the base would
# not be held.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        verdict 0 "[$net getName] has regular wires in $def_file, which must hold the base as special wiring"
    }
}

# SPARES
set channel [open $spares_file]
set listed {}
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    if {[llength $words] != 6} { verdict 0 "unread line in $spares_file: $line" }
    lappend listed [lindex $words 1]
}
close $channel
if {![llength $listed]} { verdict 0 "$spares_file lists no spare" }
set missing {}
foreach name $listed {
    if {[$block findInst $name] eq "NULL"} { lappend missing $name }
}
if {[llength $missing]} {
    verdict 0 "[llength $missing] listed spares are not in $def_file, the first [lindex $missing 0]"
}

set spares {}
set pins {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spares $inst
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isSpecial]} {
            verdict 0 "[pin_name $iterm] is on [$net getName], which $def_file holds as special wiring"
        }
        lappend pins $iterm
    }
}
if {![llength $spares]} { verdict 0 "no spare in $def_file" }
if {![llength $pins]} { verdict 0 "no signal pin on [llength $spares] spares" }

# CONTROL
# pin_access finds access points once for each master, orientation and offset to the tracks, so a
# base wire over one instance's pin goes unseen there. The check needs a router that looks at each
# instance's own surroundings. Two spares of one master and orientation are routed alone with a
# Metal2 box over their outputs, and both must be named.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set outputs [dict create]
set controls {}
foreach inst $spares {
    set key "[[$inst getMaster] getName] [$inst getOrient]"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { dict lappend outputs $key $iterm }
    }
    if {[dict exists $outputs $key] && [llength [dict get $outputs $key]] >= 2} {
        set controls [lrange [dict get $outputs $key] 0 1]
        break
    }
}
if {![llength $controls]} { verdict 0 "no two spares of one master and orientation to test the router on" }

set saved [dict create]
foreach iterm $pins {
    dict set saved $iterm [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}
set control_net [odb::dbNet_create $block spare_access_control]
set cover [odb::dbNet_create $block spare_access_cover]
$cover setSpecial
set swire [odb::dbSWire_create $cover ROUTED]
set layer [[$block getTech] findLayer $min_signal_layer]
set pitch [$layer getPitch]
foreach iterm $controls {
    $iterm connect $control_net
    set box [$iterm getBBox]
    odb::dbSBox_create $swire $layer [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}] NONE
}
tee -variable output route_spares
set named [unreached_pins $output]
foreach iterm $controls {
    if {[pin_name $iterm] ni $named} {
        verdict 0 "the router reached [pin_name $iterm] under a Metal2 box over the pin, so it can't see base wires over a pin"
    }
    $iterm disconnect
}
odb::dbNet_destroy $cover
odb::dbNet_destroy $control_net
dict for {iterm net} $saved {
    if {$net ne "NULL"} { $iterm connect $net }
}

# LOOSE PINS
# The router looks for a way into a pin only where it has a net of two pins or more to route. An open
# output, or a pin left alone on its net, goes on a net with the other such pins of its group.
set net_count 0
proc join_loose_pins {pins shut} {
    set loose [dict create]
    set anchor NULL
    foreach iterm $pins {
        if {[dict exists $shut $iterm]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [connections $net] < 2} {
            if {![regexp {^spare_(\d+)_} [[$iterm getInst] getName] - group]} { set group 0 }
            dict lappend loose $group $iterm
        } elseif {$anchor eq "NULL"} {
            set anchor $net
        }
    }
    set chunks {}
    foreach group [lsort -integer [dict keys $loose]] {
        set members [dict get $loose $group]
        if {[llength $chunks] && ([llength $members] < 2 || [llength [lindex $chunks end]] < 2)} {
            lset chunks end [concat [lindex $chunks end] $members]
        } else {
            lappend chunks $members
        }
    }
    foreach chunk $chunks {
        if {[llength $chunk] < 2} {
            if {$anchor eq "NULL"} { verdict 0 "[pin_name [lindex $chunk 0]] is the only spare pin left to route" }
            set net $anchor
        } else {
            set name spare_access_[incr ::net_count]
            set net [odb::dbNet_create [ord::get_db_block] $name]
            if {$net eq "NULL"} { verdict 0 "cannot make net $name" }
        }
        foreach iterm $chunk {
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
        }
    }
}
join_loose_pins $pins [dict create]

# ACCESS POINTS
if {[catch {pin_access} message]} { verdict 0 "pin access stopped: $message" }
set shut [dict create]
foreach iterm $pins {
    if {![llength [$iterm getPrefAccessPoints]]} {
        dict set shut $iterm 1
        $iterm disconnect
    }
}
join_loose_pins $pins $shut

# ROUTER ACCESS
# Each pin that the route names is taken off its net, and the route runs again until it reaches every
# pin left.
set others {}
while 1 {
    tee -variable output route_spares
    if {!$route_failed} break
    set named [unreached_pins $output]
    if {![llength $named]} { verdict 0 "the router stopped: $route_message" }
    set before [dict size $shut]
    foreach name $named {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL"} { verdict 0 "the router names $name, which is not in the design" }
        if {[lsearch -exact $pins $iterm] < 0} { lappend others $name }
        dict set shut $iterm 1
        $iterm disconnect
    }
    if {[dict size $shut] == $before} { verdict 0 "the router names [lindex $named 0] again after it was taken off its net" }
    join_loose_pins $pins $shut
}

# RESULT
set blocked {}
foreach iterm $pins {
    if {![dict exists $shut $iterm]} continue
    set box [$iterm getBBox]
    lappend blocked [format "%s (%s) at (%.3f, %.3f)" [pin_name $iterm] [[[$iterm getInst] getMaster] getName] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}
foreach pin [lsort -dictionary $others] {
    puts "  $pin shares a net with a spare and has no access point either"
}
if {[llength $blocked]} {
    puts "FAIL spare access: [llength $blocked] of [llength $pins] pins without an access point"
    foreach line [lsort -dictionary $blocked] { puts "  $line" }
    exit 1
}
verdict 1 "[llength $pins] pins of [llength $spares] spares, each with an access point"

source [file join [file dirname [info script]] common.tcl]

# GATES
set gates {constraints endpoints macros supply routing drc parasitics setup hold}
set failures [dict create]
set figures [dict create]
foreach gate $gates {
    dict set failures $gate {}
    dict set figures $gate ""
}

proc fail_item {gate item {detail ""}} {
    dict lappend ::failures $gate [list $item $detail]
}

proc figure {gate text} {
    dict set ::figures $gate $text
}

proc need_report {path} {
    need_file $path
    if {[file size $path] == 0} { flow_fail "$path is empty" }
    return $path
}

# Only * is a wildcard in a pending key.
proc key_matches {pattern text} {
    return [string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $text]
}

# PENDING ROWS
# The gate's rows are keyed gate/GATE or gate/GATE/ITEM. Rows of sign-off and of other scripts are
# left alone.
set pending_file [setting PENDING signoff/pending]
set waivers {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s*(.*?)\s*$} $line -> key reason] || ![string match gate/* $key]} continue
        if {![regexp {^gate/([a-z]+)(?:/(.+))?$} $key -> gate item] || $gate ni $gates} {
            flow_fail "$pending_file line $number: no gate '$key'"
        }
        if {$reason eq ""} { flow_fail "$pending_file line $number: $key has no reason" }
        lappend waivers [list $key $gate [expr {$item eq "" ? "*" : $item}] $reason]
    }
    close $channel
}

# DESIGN
set database [need_report [file join $layout_dir final.odb]]
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]

# CONSTRAINTS
# Each lookup written in an SDC must find something for each of its patterns. Lookups inside
# procedures, such as the mean clock arrival, are not judged.
set checking_sdc 0
set sdc_reading ""
set lookups 0

# Options and patterns of a lookup
proc lookup_words {words} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-filter -hsc -of_objects}} {
            lappend options $word [lindex $words [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    return [list $options $patterns]
}

proc checked_lookup {command words level frame} {
    set found [::sta::${command}_unchecked {*}$words]
    if {!$::checking_sdc || $level != 1} { return $found }
    # Commands such as set_max_fanout look up their own arguments at the same level.
    if {![dict exists $frame cmd] || ![regexp "^\\s*(::)?(sta::)?$command\\M" [dict get $frame cmd]]} { return $found }
    incr ::lookups

    set file $::sdc_reading
    if {[dict exists $frame file]} {
        set file [dict get $frame file]
        set root [pwd]/
        if {[string first $root $file] == 0} { set file [string range $file [string length $root] end] }
    }
    # Per pattern
    lassign [lookup_words $words] options patterns
    if {"-of_objects" in $options} {
        if {![llength $found]} { fail_item constraints "of_objects" "$file: $command $words" }
        return $found
    }
    if {![llength $patterns]} {
        if {![llength $found]} { fail_item constraints "*" "$file: $command" }
        return $found
    }
    if {[llength $patterns] == 1} {
        if {![llength $found]} { fail_item constraints $patterns "$file: $command $patterns" }
        return $found
    }
    foreach pattern $patterns {
        if {![llength [::sta::${command}_unchecked {*}$options -quiet [list $pattern]]]} {
            fail_item constraints $pattern "$file: $command $pattern"
        }
    }
    return $found
}

# Wrapped lookups and reader
foreach command {get_ports get_pins get_cells get_clocks} {
    rename ::sta::$command ::sta::${command}_unchecked
    proc ::sta::$command {args} \
        [format {return [checked_lookup %s $args [info level] [info frame -1]]} $command]
    if {[llength [info commands ::$command]]} { rename ::$command {} }
    interp alias {} ::$command {} ::sta::$command
}
rename ::sta::read_sdc ::sta::read_sdc_unchecked
proc ::sta::read_sdc {args} {
    set ::sdc_reading [lindex $args end]
    uplevel 1 [list ::sta::read_sdc_unchecked {*}$args]
}
if {[llength [info commands ::read_sdc]]} { rename ::read_sdc {} }
interp alias {} ::read_sdc {} ::sta::read_sdc

read_libraries $timing_corners
set checking_sdc 1
read_mode_constraints
set checking_sdc 0
if {!$lookups} { flow_fail "no lookups seen in $func_sdc and $shift_sdc" }
set items [lsort -unique [dict get $failures constraints]]
dict set failures constraints $items
figure constraints "[llength $items] patterns match nothing, in $lookups lookups of $func_sdc and $shift_sdc"

# ENDPOINTS
# Input ports that drive nothing end no path, so they are set aside.
set loose_inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || (![llength [$net getITerms]] && [llength [$net getBTerms]] == 1)} {
        lappend loose_inputs [$bterm getName]
    }
}

# check_setup also lists an endpoint that only a path delay reaches, such as a reset port with a
# set_max_delay and no input delay. The mode's paths decide whether it is timed.
proc timed_in_mode {name mode} {
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} { flow_fail "$mode: check_setup names $name, which is no pin or port" }
    foreach scene [sta::scenes] {
        if {[sta::scene_mode_name $scene] ne $mode} continue
        with_output_to_variable text { report_checks -to $object -scenes [$scene name] -format end }
        if {[regexp -line {\((MET|VIOLATED)\)\s*$} $text]} { return 1 }
    }
    return 0
}

# Each mode
set endpoint_counts {}
set path_delay_only 0
set endpoint_total [sta::endpoint_count]
if {!$endpoint_total} { flow_fail "the timer has no endpoints" }
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set expected -1
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^\s*$} $line] || [regexp {^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} continue
        if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> expected]} continue
        if {$expected >= 0 && [regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
            continue
        }
        flow_fail "$mode: can't read the line '$line' of check_setup"
    }
    if {$expected >= 0 && $expected != [llength $names]} {
        flow_fail "$mode: check_setup counts $expected unconstrained endpoints and lists [llength $names]"
    }
    set count 0
    foreach name $names {
        if {$name in $loose_inputs} continue
        if {[timed_in_mode $name $mode]} {
            incr path_delay_only
            continue
        }
        fail_item endpoints $name "$mode: $name"
        incr count
    }
    lappend endpoint_counts "$mode $count"
}
set_mode func
figure endpoints [format "%d unconstrained (%s) of %d endpoints; set aside: %d timed by path delays only, %d input ports that drive nothing" \
    [llength [dict get $failures endpoints]] [join $endpoint_counts ", "] $endpoint_total $path_delay_only [llength $loose_inputs]]

# MACROS
set tech [ord::get_db_tech]
set grid [expr {round([$tech getManufacturingGrid])}]
if {$grid <= 0} { set grid 1 }
set site_dbu [dbu $site_width]
set track_dbu [dbu $track_pitch_y]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fail_item macros "*" "no macros in the design" }
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fail_item macros $name "$name is not placed" }
    if {![$inst isFixed]} { fail_item macros $name "$name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] % $grid || [$box yMin] % $grid ||
        ([$box xMin] - [$core xMin]) % $site_dbu || ([$box yMin] - [$core yMin]) % $track_dbu} {
        fail_item macros $name [format "%s at (%.3f, %.3f) um is off the site, track or manufacturing grid" \
            $name [microns [$box xMin]] [microns [$box yMin]]]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail_item macros $name "$name lies outside the core"
    }
}
# Overlaps
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail_item macros [plain_name $first] "[plain_name $first] overlaps [plain_name $second]"
        }
    }
}
figure macros "[llength [dict get $failures macros]] faults in [llength $macros] macros (placed, fixed, on grid, inside the core, apart)"

# SUPPLY
# Pins join the grid where they overlap a shape of their own net on their layer. That every pin has a
# net is the finish stage's check.
set broken_grids {}
foreach net [list $supply_net $ground_net] {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        fail_item supply $net "$net: shapes of the grid are not all connected ($result)"
        lappend broken_grids $net
    }
}

# Grid shapes by tile
set tile [dbu 20.0]
set pin_net {}
foreach pin $supply_pins { dict set pin_net $pin $supply_net }
foreach pin $ground_pins { dict set pin_net $pin $ground_net }

proc tile_range {low high} {
    return [list [expr {$low / $::tile}] [expr {$high / $::tile}]]
}

array unset shapes
foreach net [list $supply_net $ground_net] {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        if {$net ni $broken_grids} {
            fail_item supply $net "no net $net"
            lappend broken_grids $net
        }
        continue
    }
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lassign [tile_range [$box xMin] [$box xMax]] tx1 tx2
            lassign [tile_range [$box yMin] [$box yMax]] ty1 ty2
            foreach layer $layers {
                for {set tx $tx1} {$tx <= $tx2} {incr tx} {
                    for {set ty $ty1} {$ty <= $ty2} {incr ty} { lappend shapes($net,$layer,$tx,$ty) $rect }
                }
            }
        }
    }
}

proc on_grid {net layer x1 y1 x2 y2} {
    lassign [tile_range $x1 $x2] tx1 tx2
    lassign [tile_range $y1 $y2] ty1 ty2
    for {set tx $tx1} {$tx <= $tx2} {incr tx} {
        for {set ty $ty1} {$ty <= $ty2} {incr ty} {
            if {![info exists ::shapes($net,$layer,$tx,$ty)]} continue
            foreach rect $::shapes($net,$layer,$tx,$ty) {
                lassign $rect a1 b1 a2 b2
                if {$a1 <= $x2 && $x1 <= $a2 && $b1 <= $y2 && $y1 <= $b2} { return 1 }
            }
        }
    }
    return 0
}

# Supply pins of every instance. Pin shapes are kept for each master and orientation, from the
# lower left corner of the instance.
set pin_shapes {}
set supply_pin_count 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set key "[[$inst getMaster] getName] [$inst getOrient]"
    if {![dict exists $pin_shapes $key]} {
        set found {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set rects {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                lappend rects [list [$layer getName] [expr {[$rect xMin] - $x0}] [expr {[$rect yMin] - $y0}] \
                    [expr {[$rect xMax] - $x0}] [expr {[$rect yMax] - $y0}]]
            }
            lappend found [list [[$iterm getMTerm] getName] $rects]
        }
        dict set pin_shapes $key $found
    }
    foreach pin [dict get $pin_shapes $key] {
        lassign $pin name rects
        incr supply_pin_count
        if {![dict exists $pin_net $name]} {
            set item "[plain_name $inst]/$name"
            fail_item supply $item "$item: no supply net is set for pin $name"
            continue
        }
        set net [dict get $pin_net $name]
        set joined 0
        foreach rect $rects {
            lassign $rect layer x1 y1 x2 y2
            if {[on_grid $net $layer [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            set item "[plain_name $inst]/$name"
            fail_item supply $item "$item touches no shape of $net"
        }
    }
}
array unset shapes
figure supply [format "%d of %d supply pins off the grid, %s" \
    [expr {[llength [dict get $failures supply]] - [llength $broken_grids]}] $supply_pin_count \
    [expr {[llength $broken_grids] ? "grid of [join $broken_grids { and }] not connected" : "$supply_net and $ground_net grids connected"}]]

# ROUTING
# A net is routed when its wire and its pins form one connected shape. Rectangles of one layer that
# touch are joined, and a via joins the layers that it spans.
set via_shapes {}
proc via_rects {via} {
    set name [$via getName]
    if {![dict exists $::via_shapes $name]} {
        set rects {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] eq "CUT"} continue
            lappend rects [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set ::via_shapes $name $rects
    }
    return [dict get $::via_shapes $name]
}

proc root {element} {
    upvar #0 parent parent
    while {$parent($element) ne $element} {
        set parent($element) $parent($parent($element))
        set element $parent($element)
    }
    return $element
}

proc join_elements {first second} {
    upvar #0 parent parent
    set a [root $first]
    set b [root $second]
    if {$a ne $b} { set parent($a) $b }
}

proc add_rect {element layer x1 y1 x2 y2} {
    upvar #0 layer_rects layer_rects
    lappend layer_rects($layer) [list $x1 $y1 $x2 $y2 $element]
}

# Returns the count of separate pieces that the pins of the net fall into, 0 for an unreadable wire.
proc net_pieces {net} {
    global parent layer_rects half_width
    array unset parent
    array unset layer_rects
    # Pins
    set terms {}
    set term_of {}
    foreach iterm [$net getITerms] {
        set element t[llength $terms]
        lappend terms $element
        set parent($element) $element
        dict set term_of $iterm $element
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            add_rect $element [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
    foreach bterm [$net getBTerms] {
        set element t[llength $terms]
        lappend terms $element
        set parent($element) $element
        dict set term_of $bterm $element
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_rect $element [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    # Wire pieces
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder $::decoder
        $decoder begin $wire
        set count 0
        set layer ""
        set x ""
        set last ""
        while {[set op [dict get $::opcodes [$decoder next]]] ne "END_DECODE"} {
            switch -- $op {
                PATH - SHORT - VWIRE {
                    set layer [[$decoder getLayer] getName]
                    set x ""
                }
                JUNCTION {
                    set layer [[$decoder getLayer] getName]
                    lassign [$decoder getPoint] x y
                }
                POINT - POINT_EXT {
                    lassign [$decoder getPoint] px py
                    if {$x ne ""} {
                        set last w[incr count]
                        set parent($last) $last
                        set half $half_width($layer)
                        add_rect $last $layer [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
                            [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]
                    }
                    set x $px
                    set y $py
                }
                VIA - TECH_VIA {
                    set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                    set last w[incr count]
                    set parent($last) $last
                    foreach rect [via_rects $via] {
                        lassign $rect via_layer x1 y1 x2 y2
                        add_rect $last $via_layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
                    }
                    set layer [[$decoder getLayer] getName]
                }
                RECT {
                    lassign [$decoder getRect] x1 y1 x2 y2
                    set last w[incr count]
                    set parent($last) $last
                    add_rect $last $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
                }
                ITERM - BTERM {
                    set term [expr {$op eq "ITERM" ? [$decoder getITerm] : [$decoder getBTerm]}]
                    if {$last ne "" && [dict exists $term_of $term]} { join_elements $last [dict get $term_of $term] }
                }
                RULE {}
                default { return 0 }
            }
        }
    }

    # Sweep each layer from west to east.
    foreach layer [array names layer_rects] {
        set rects [lsort -integer -index 0 $layer_rects($layer)]
        set size [llength $rects]
        for {set i 0} {$i < $size} {incr i} {
            lassign [lindex $rects $i] x1 y1 x2 y2 first
            for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
                lassign [lindex $rects $j] a1 b1 a2 b2 second
                if {$a1 > $x2} break
                if {$b1 <= $y2 && $y1 <= $b2} { join_elements $first $second }
            }
        }
    }
    return [llength [lsort -unique [lmap term $terms { root $term }]]]
}

# Every net with two or more pins
set decoder [odb::dbWireDecoder]
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { set half_width([$layer getName]) [expr {[$layer getWidth] / 2}] }
}
set checked_nets 0
set unrouted 0
set partly 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr checked_nets
    set name [$net getName]
    set pieces [net_pieces $net]
    if {!$pieces} {
        fail_item routing $name "$name: the wire can't be read"
    } elseif {$pieces > 1 && [$net getWire] eq "NULL"} {
        fail_item routing $name "$name: not routed"
        incr unrouted
    } elseif {$pieces > 1} {
        fail_item routing $name "$name: pins in $pieces separate pieces"
        incr partly
    }
}
if {!$checked_nets} { flow_fail "no signal nets in $database" }
figure routing [format "%d unrouted and %d partly routed of %d nets with two or more pins" $unrouted $partly $checked_nets]

# ROUTER CHECKS
# The finish stage stops on rule and antenna violations. Its figures are taken from its log.
set finish_log [need_report [file join $layout_dir finish.log]]
set channel [open $finish_log]
set drc_line ""
foreach line [split [read $channel] \n] {
    if {[regexp {^final: (\d+) rule violations, (\d+) antenna violations$} $line -> rules antennas]} { set drc_line $line }
}
close $channel
if {$drc_line eq ""} { flow_fail "no rule and antenna figures in $finish_log" }
if {$rules} { fail_item drc rules "$rules rule violations after fill" }
if {$antennas} { fail_item drc antennas "$antennas antenna violations after fill" }
figure drc "$rules router rule violations, $antennas antenna violations (finish stage)"

# PARASITICS
# The finish stage's extraction. A driver without loads needs none.
read_spef [need_report [file join $layout_dir final.spef]]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counts {}
set drivers 0
foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind $count
        continue
    }
    if {[dict size $counts] && [regexp {^\s+(\S+)$} $line -> pin_name]} {
        incr drivers
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} { flow_fail "no pin $pin_name, named by report_parasitic_annotation" }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            fail_item parasitics $pin_name "$pin_name drives a net without parasitics"
        }
        continue
    }
    flow_fail "can't read the line '$line' of report_parasitic_annotation"
}
if {[dict size $counts] != 2} { flow_fail "report_parasitic_annotation gave no counts" }
if {$drivers != [tcl::mathop::+ {*}[dict values $counts]]} {
    flow_fail "report_parasitic_annotation counts [join [dict values $counts] { and }] drivers and lists $drivers"
}
figure parasitics [format "%d drivers with loads lack parasitics, %d without loads" \
    [llength [dict get $failures parasitics]] [expr {$drivers - [llength [dict get $failures parasitics]]}]]

# SLACK
# Every mode at every corner that the flow times.
set scene_slacks {max {} min {}}
foreach scene [sta::scenes] {
    set label "[sta::scene_mode_name $scene]/[regsub {^shift_} [$scene name] {}]"
    foreach side {max min} {
        set gate [expr {$side eq "max" ? "setup" : "hold"}]
        set slack [sta::worst_slack_scene $scene $side]
        # The timer gives a slack of about 1e30 s where nothing is timed.
        if {abs($slack) > 1e-3} {
            fail_item $gate $label "$label: no path is timed"
            dict lappend scene_slacks $side "$label none"
            continue
        }
        set slack [sta::time_sta_ui $slack]
        if {$slack < 0} { fail_item $gate $label [format "%s: %.3f ns" $label $slack] }
        dict lappend scene_slacks $side [format "%s %+.3f" $label $slack]
    }
}
if {![llength [dict get $scene_slacks max]]} { flow_fail "no timing scenes" }
figure setup "worst slack [join [dict get $scene_slacks max] {, }] ns"
figure hold "worst slack [join [dict get $scene_slacks min] {, }] ns"

# VERDICT
puts ""
puts "flow gate"
set used {}
set failed {}
set open 0

# One line a gate, items below it
foreach gate $gates {
    set items [dict get $failures $gate]
    set status pass
    set lines {}
    foreach entry $items {
        lassign $entry item detail
        set reason ""
        foreach waiver $waivers {
            lassign $waiver key waiver_gate pattern text
            if {$waiver_gate eq $gate && [key_matches $pattern $item]} {
                set reason $text
                dict set used $key 1
                break
            }
        }
        if {$reason eq ""} {
            set status FAIL
            lappend lines "    $detail"
        } else {
            lappend lines "    $detail (pending: $reason)"
        }
    }
    if {[llength $items] && $status eq "pass"} {
        set status open
        incr open
    }
    if {$status eq "FAIL"} { lappend failed $gate }
    puts [format "%-12s %-5s %s" $gate $status [dict get $figures $gate]]
    foreach line [lrange $lines 0 19] { puts $line }
    if {[llength $lines] > 20} { puts "    and [expr {[llength $lines] - 20}] more" }
}

# A row under which nothing fails must go.
foreach waiver $waivers {
    set key [lindex $waiver 0]
    if {![dict exists $used $key]} {
        puts [format "%-12s %-5s %s" pending FAIL "$key in $pending_file: nothing fails under it"]
        lappend failed pending
    }
}
report_stage_use gate

if {[llength $failed]} {
    puts "flow gate: FAIL ([join [lsort -unique $failed] {, }])"
    exit 1
}
puts [expr {$open ? "flow gate: OPEN ($open gates with pending items only)" : "flow gate: PASS"}]

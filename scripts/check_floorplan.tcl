set passed 0
set failed 0

proc result {ok name detail} {
    if {$ok} { incr ::passed } else { incr ::failed }
    puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# A check that can't run fails.
proc guarded {name body} {
    if {[catch {uplevel 1 $body} message]} { result 0 $name "could not run: $message" }
}

# INPUTS
source flow/settings.tcl
set def_file [setting DEF [file join $layout_dir placed.def]]
foreach path [list $def_file $pin_order_file $limits_file $tech_lef $cell_lef $sram_lef] {
    if {![file readable $path]} { result 0 inputs "missing $path"; finish }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {dbu} { return [expr {double($dbu) / $::units}] }
proc plain {inst} { return [string map {\\ {}} [$inst getName]] }
proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} { lappend srams $inst } elseif {![$master isFiller]} { lappend cells $inst }
}

# OUTLINE
guarded outline {
    set core_width [um [expr {[$core xMax] - [$core xMin]}]]
    set core_height [um [expr {[$core yMax] - [$core yMin]}]]
    set expected_width [expr {$core_sites * $site_width}]
    set expected_height [expr {$core_rows * $row_height}]
    set ratio [expr {$core_width / $core_height}]
    result [expr {abs($core_width - $expected_width) < 0.01 && abs($core_height - $expected_height) < 0.01}] outline \
        [format "core %.2f x %.2f um, settings %.2f x %.2f um" $core_width $core_height $expected_width $expected_height]
    lassign $floorplan_aspect least_ratio most_ratio
    result [expr {$ratio > $least_ratio && $ratio < $most_ratio}] outline \
        [format "aspect %.3f of %.2f to %.2f, long edge north" $ratio $least_ratio $most_ratio]
    set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                      [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
    result [expr {[tcl::mathfunc::min {*}$margins] >= 20.0}] outline "die margin [join $margins { }] um, at least 20 for the ring"
}

# UTILIZATION
# The spare groups are counted apart, since the outline was sized before they were planned.
guarded utilization {
    set cell_area 0.0
    set spare_area 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY]}]
        if {[string match spare_* [plain $inst]]} {
            set spare_area [expr {$spare_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set macro_area 0.0
    foreach inst $srams {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used [expr {($cell_area + $macro_area) / $core_area}]
    # Placement may add a little to the area that sized the outline, never take from it.
    set least [expr {$start_utilization - 0.01}]
    result [expr {$used >= $least && $used <= $max_utilization}] utilization [format \
        "%.1f%% of the core (cells %.3f mm2, macros %.3f mm2), from %.0f%% to %.0f%%, spares %.3f mm2 more" \
        [expr {100 * $used}] [expr {$cell_area / $units / $units / 1e6}] \
        [expr {$macro_area / $units / $units / 1e6}] [expr {100 * $least}] [expr {100 * $max_utilization}] \
        [expr {$spare_area / $units / $units / 1e6}]]
}

# MACROS
set columns {}
guarded macros {
    set planned [expr {[llength $sram_columns] / 4 * 2}]
    result [expr {[llength $srams] == $planned}] macros "[llength $srams] SRAMs, $planned planned"
    set claimed {}
    foreach {column side south north} $sram_columns {
        set pair {}
        foreach pattern [list $south $north] {
            set matches [lmap inst $srams { expr {[string match $pattern [plain $inst]] ? $inst : [continue]} }]
            if {[llength $matches] != 1} {
                result 0 macros "column $column: '$pattern' matches [llength $matches] SRAMs"
                continue
            }
            lappend pair [lindex $matches 0]
            lappend claimed [lindex $matches 0]
        }
        if {[llength $pair] == 2} { lappend columns [list $column $side {*}$pair] }
    }
    set unclaimed [lmap inst $srams { expr {$inst in $claimed ? [continue] : [plain $inst]} }]
    result [expr {![llength $unclaimed] && [llength $claimed] == [llength [lsort -unique $claimed]]}] macros \
        "every SRAM in one column [expr {[llength $unclaimed] ? "(left over: $unclaimed)" : ""}]"

    set grid [expr {round([$tech getManufacturingGrid])}]
    set previous ""
    foreach entry $columns {
        lassign $entry column side south north
        set south_box [$south getBBox]
        set north_box [$north getBBox]
        set problems {}
        if {[$south_box xMin] != [$north_box xMin]} { lappend problems "macros not stacked" }
        if {[$south_box yMin] != [$core yMin]} { lappend problems "not on the south core edge" }
        if {[$north_box yMin] - [$south_box yMax] < round($column_gap * $units)} { lappend problems "gap under $column_gap um" }
        if {$previous ne "" && [$south_box xMin] <= $previous} { lappend problems "out of west-to-east order" }
        foreach inst [list $south $north] {
            set box [$inst getBBox]
            if {![$inst isFixed]} { lappend problems "[plain $inst] not fixed" }
            if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "[plain $inst] off the manufacturing grid" }
            if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                lappend problems "[plain $inst] outside the core"
            }
            # Every signal pin on the edge that the column's pins face.
            set edge [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                set pin [$iterm getBBox]
                if {abs(($side eq "east" ? [$pin xMax] : [$pin xMin]) - $edge) > $units} {
                    lappend problems "[plain $inst] pins not on the $side edge ([$inst getOrient])"
                    break
                }
            }
        }
        result [expr {![llength $problems]}] macros "column $column, pins $side, [$south getOrient]: [expr {[llength $problems] ? [join $problems {; }] : {stacked, fixed, on grid}}]"
        set previous [$south_box xMax]
    }

    # Space between columns as set, the engine regions taking the rest.
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
        set column [lindex $left 0]
        set space [um [expr {[[[lindex $right 2] getBBox] xMin] - [[[lindex $left 2] getBBox] xMax]}]]
        set planned [dict get $column_spacing $column]
        if {$planned eq "engine"} {
            result [expr {$space >= 400}] macros [format "engine region east of column %d: %.2f um" $column $space]
        } else {
            result [expr {abs($space - $planned) <= 2 * $site_width}] macros \
                [format "space east of column %d: %.2f um, planned %s" $column $space $planned]
        }
    }
}

# KEEP-OUTS
guarded keepouts {
    set halo_problems {}
    set top 0
    foreach entry $columns {
        lassign $entry column side south north
        set box [$north getBBox]
        set top [expr {max($top, [$box yMax])}]
        set west [expr {round(($side eq "west" ? $halo_pin_side : $halo_back) * $units)}]
        set east [expr {round(($side eq "east" ? $halo_pin_side : $halo_back) * $units)}]
        set x1 [expr {[[$south getBBox] xMin] - $west}]
        set x2 [expr {[[$south getBBox] xMax] + $east}]
        set y2 [expr {[$box yMax] + round($halo_back * $units)}]
        foreach inst $cells {
            if {[overlaps [$inst getBBox] $x1 [$core yMin] $x2 $y2]} { lappend halo_problems "[plain $inst] in column $column" }
        }
    }
    result [expr {![llength $halo_problems]}] keepouts \
        "no cell on a column or its halo ($halo_pin_side um on the pin side, $halo_back um elsewhere)[expr {[llength $halo_problems] ? ": [lrange $halo_problems 0 4]" : ""}]"

    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
        lassign $left column left_side
        set right_side [lindex $right 1]
        if {[dict get $column_spacing $column] eq "engine"} continue
        set x1 [[[lindex $left 2] getBBox] xMax]
        set x2 [[[lindex $right 2] getBBox] xMin]
        set area 0.0
        foreach inst $cells {
            set box [$inst getBBox]
            if {[overlaps $box $x1 [$core yMin] $x2 $top]} {
                set area [expr {$area + double(min([$box xMax], $x2) - max([$box xMin], $x1)) * [$box getDY]}]
            }
        }
        set density [expr {100.0 * $area / (double($x2 - $x1) * ($top - [$core yMin]))}]
        if {$left_side eq "east" || $right_side eq "west"} {
            result [expr {$density <= $channel_max_density}] keepouts \
                [format "channel east of column %d: %.1f%% cells, at most %d%%" $column $density $channel_max_density]
        } else {
            result [expr {$density == 0}] keepouts [format "gap east of column %d: %.1f%% cells, routes only" $column $density]
        }
    }
}

# PINS
guarded pins {
    set channel [open $pin_order_file]
    set order [dict create north {} west {}]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} { dict lappend order [lindex $line 0] [lindex $line 1] }
    }
    close $channel

    set placed {}
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set boxes [lmap bpin [$bterm getBPins] { lindex [$bpin getBoxes] 0 }]
        if {![llength $boxes] || [[lindex [$bterm getBPins] 0] getPlacementStatus] in {NONE UNPLACED}} {
            lappend unplaced [$bterm getName]
            continue
        }
        dict set placed [$bterm getName] [lindex $boxes 0]
    }
    result [expr {![llength $unplaced]}] pins "[dict size $placed] ports placed[expr {[llength $unplaced] ? ", unplaced: [lrange $unplaced 0 9]" : ""}]"

    set low [[$tech findLayer $min_signal_layer] getRoutingLevel]
    set high [[$tech findLayer $max_signal_layer] getRoutingLevel]
    foreach edge {north west} {
        set names [dict get $order $edge]
        set wanted_direction [expr {$edge eq "north" ? "VERTICAL" : "HORIZONTAL"}]
        set problems {}
        set positions {}
        foreach name $names {
            if {![dict exists $placed $name]} { lappend problems "$name missing"; continue }
            set box [dict get $placed $name]
            set layer [$box getTechLayer]
            set level [$layer getRoutingLevel]
            if {$level < $low || $level > $high} { lappend problems "$name on [$layer getName]" }
            if {[$layer getDirection] ne $wanted_direction} { lappend problems "$name on a [string tolower [$layer getDirection]] layer" }
            if {$edge eq "north" && [$box yMax] != [$die yMax]} { lappend problems "$name not on the north edge" }
            if {$edge eq "west" && [$box xMin] != [$die xMin]} { lappend problems "$name not on the west edge" }
            lappend positions [expr {$edge eq "north" ? [$box xMin] : [$box yMin]}]
        }
        if {$positions ne [lsort -integer $positions] || [llength $positions] != [llength [lsort -unique -integer $positions]]} {
            lappend problems "not in the order of $pin_order_file"
        }
        result [expr {![llength $problems]}] pins "[llength $names] on the $edge edge, layers within $min_signal_layer to $max_signal_layer, in file order[expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]"
    }

    # North window and groups
    set xs [lmap name [dict get $order north] { [dict get $placed $name] xMin }]
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set centre [um [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    result [expr {$span <= $north_window && abs($centre) <= $pin_pitch}] pins \
        [format "north window %.1f um of at most %.0f, centre off by %.2f um" $span $north_window $centre]
    set inputs [lmap name [dict get $order north] { expr {[string match in_* $name] ? [[dict get $placed $name] xMin] : [continue]} }]
    set outputs [lmap name [dict get $order north] { expr {[string match out_* $name] ? [[dict get $placed $name] xMin] : [continue]} }]
    result [expr {[llength $inputs] && [llength $outputs] && [tcl::mathfunc::max {*}$inputs] < [tcl::mathfunc::min {*}$outputs]}] pins \
        "[llength $inputs] in_* west of [llength $outputs] out_*"

    # Each bus in ascending bit order from west to east, or from south to north on the west edge.
    set buses [dict create]
    dict for {name box} $placed {
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
            dict lappend buses $bus [list $bit [expr {[$box yMax] == [$die yMax] ? [$box xMin] : [$box yMin]}]]
        }
    }
    set disordered {}
    dict for {bus bits} $buses {
        set by_bit [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
        if {$by_bit ne [lsort -integer $by_bit]} { lappend disordered $bus }
    }
    result [expr {![llength $disordered]}] pins "[dict size $buses] buses in ascending bit order[expr {[llength $disordered] ? ": $disordered" : ""}]"

    foreach clock $west_band_clocks {
        set y [[dict get $placed $clock] yMin]
        result [expr {$y > $top}] pins [format "%s at y %.2f um, above the SRAM columns (%.2f um)" $clock [um $y] [um $top]]
    }
}

# ROUTING LAYERS
guarded layers {
    set channel [open $limits_file]
    set limits [read $channel]
    close $channel
    if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits -> top_layer] ||
        ![regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
        error "no top_layer or top_supply_layer in $limits_file"
    }
    result [expr {$max_signal_layer eq $top_layer}] layers "signals up to $max_signal_layer, the specification's $top_layer"
    result [expr {$supply_layer eq $top_supply_layer && $strap_layer_ns eq $top_supply_layer}] layers \
        "supply up to $supply_layer, the specification's $top_supply_layer"

    set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
    set above {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getRoutingLevel] > $supply_level} { lappend above "[$net getName] [$layer getName]" }
            }
        }
    }
    result [expr {![llength $above]}] layers "nothing above $top_supply_layer[expr {[llength $above] ? ": [lrange [lsort -unique $above] 0 4]" : ""}]"

    set pin_layers {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    result [expr {$pin_layers eq [list $supply_layer]}] layers "supply pins on [expr {[llength $pin_layers] ? $pin_layers : {no layer}}]"
}

# SCAN CHAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# Scan inputs and output ports reached from a net, through buffers and inverter pairs. Repair on the
# routed layout may rebuild a link as two inverters. An input reached through an odd count of
# inverters is reported as such.
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    set visited [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list [expr {$inverted ? "inverted" : "port"}] [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found [list [expr {$inverted ? "inverted" : "flop"}] $inst] }
            if {[is_buffer $inst]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $inverted] }
            } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {!$inverted}]] }
            }
        }
    }
    return $found
}

proc clock_source {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set through ""
        dict for {pattern step} $::clock_path_cells {
            if {[string match $pattern [[[$driver getInst] getMaster] getName]]} { set through $step; break }
        }
        if {$through eq ""} { return "" }
        lassign $through pin inverts
        incr inversions $inverts
        set iterm [[$driver getInst] findITerm $pin]
    }
    return ""
}

# Repair may build the scan enable tree of buffers and pairs of inverters.
proc from_port {net port} {
    set inversions 0
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return [expr {$inversions % 2 == 0}] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

guarded chains {
    set scan_masters [dict values $scan_swap]
    # Spare flip-flops stay out of the chains with every input tied, which check-spares holds. One
    # that an ECO uses has its clock on a net that no tie cell drives, and is a scan flop like any.
    set flops {}
    set plain_flops {}
    set spare_flops 0
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        set spare_used 0
        if {[string match spare_* [plain $inst]] && $name in $scan_masters} {
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net ne "NULL"} {
                set clock_driver [driver_of $clock_net]
                set spare_used [expr {$clock_driver ne "" && ![string match *tie* [[[$clock_driver getInst] getMaster] getName]]}]
            }
        }
        if {[string match spare_* [plain $inst]] && !$spare_used} {
            if {$name in $scan_masters} { incr spare_flops }
        } elseif {$name in $scan_masters} {
            lappend flops $inst
        } elseif {[dict exists $scan_swap $name]} {
            lappend plain_flops [plain $inst]
        }
    }
    result [expr {[llength $flops] && ![llength $plain_flops]}] chains \
        "[llength $flops] scan flops, [llength $plain_flops] without scan[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 4]" : ""}], $spare_flops spare flops left out"

    set sync_flops [lmap inst $flops {
        set hit 0
        foreach pattern $sync_flop_patterns { if {[string match $pattern [plain $inst]]} { set hit 1 } }
        expr {$hit ? $inst : [continue]}
    }]
    set first_stages [lmap inst $sync_flops {
        set driver [driver_of [[$inst findITerm D] getNet]]
        expr {$driver eq "" || [$driver getInst] ni $sync_flops ? $inst : [continue]}
    }]

    set bad_enable 0
    foreach inst $flops {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || ![from_port $net $scan_enable_port]} { incr bad_enable }
    }
    result [expr {!$bad_enable}] chains "scan enable of every flop from $scan_enable_port through buffers ($bad_enable not)"

    set seen [dict create]
    set lengths [dict create]
    for {set index 0} {$index < $scan_chains} {incr index} {
        set problems {}
        set bterm [$block findBTerm "$scan_in_port\[$index\]"]
        set chain {}
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend problems "no net on $scan_in_port\[$index\]"
        } else {
            set net [$bterm getNet]
            while {1} {
                set next [scan_loads $net]
                if {[llength $next] != 1} {
                    set names [lmap load $next { expr {[string match *dbInst* [lindex $load 1]] ? [plain [lindex $load 1]] : [lindex $load 1]} }]
                    lappend problems "[llength $next] scan loads after [llength $chain] flops ([lrange $names 0 2])"
                    break
                }
                lassign [lindex $next 0] kind target
                if {$kind eq "inverted"} {
                    lappend problems "inverted link after [llength $chain] flops"
                    break
                }
                if {$kind eq "port"} {
                    if {$target ne "$scan_out_port\[$index\]"} { lappend problems "ends at $target" }
                    break
                }
                if {[dict exists $seen $target]} { lappend problems "loops or shares [plain $target]"; break }
                dict set seen $target $index
                lappend chain $target
                set net [[$target findITerm Q] getNet]
                if {$net eq "NULL"} { lappend problems "[plain $target] has no output net"; break }
            }
        }

        set clocks {}
        set edges {}
        foreach inst $chain {
            set source [clock_source [$inst findITerm CLK]]
            if {$source eq ""} { lappend problems "[plain $inst] has no clock port"; continue }
            lappend clocks [lindex $source 0]
            lappend edges [expr {[lindex $source 1] % 2 ? "fall" : "rise"}]
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] > 1} { lappend problems "mixes $clocks" }
        set first_rise [lsearch $edges rise]
        if {$first_rise >= 0 && [lsearch -start $first_rise $edges fall] >= 0} { lappend problems "a falling-edge flop after a rising-edge one" }
        if {[llength $chain] && [lindex $chain end] in $first_stages} { lappend problems "ends on synchronizer first stage [plain [lindex $chain end]]" }
        dict lappend lengths [lindex $clocks 0] [llength $chain]

        set falling [llength [lsearch -all $edges fall]]
        result [expr {![llength $problems] && [llength $chain]}] chains \
            [format "chain %2d: %s, %d flops, %d falling-edge at the head%s" $index [join $clocks] [llength $chain] $falling \
                [expr {[llength $problems] ? ": [join $problems {; }]" : ""}]]
    }
    result [expr {[dict size $seen] == [llength $flops]}] chains "[dict size $seen] of [llength $flops] scan flops on a chain"
    dict for {clock counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        result [expr {$spread <= 1}] chains "$clock: [llength $counts] chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
    }
}

finish

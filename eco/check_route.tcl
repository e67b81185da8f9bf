source [file join [file dirname [info script]] .. flow common.tcl]

set final_def [need_file $::env(ECO_FINAL_DEF)]
set nets_file [need_file $::env(ECO_NETS)]
set reports [file join [file dirname $final_def] reports]
file mkdir $reports

proc violation_count {report} {
    set channel [open [need_file $report]]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

proc find_root {parents item} {
    upvar $parents parent
    while {$parent($item) ne $item} { set item $parent($item) }
    return $item
}

# Pins of a net that its metal does not reach from its first pin. Shapes join where they touch on
# one layer, and the boxes of one via join each other.
proc unreached_pins {net} {
    set boxes {}
    set pins [dict create]
    foreach iterm [$net getITerms] {
        set owner pin[dict size $pins]
        dict set pins $owner [$iterm getName]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner]
        }
    }
    foreach bterm [$net getBTerms] {
        set owner pin[dict size $pins]
        dict set pins $owner "PIN [$bterm getName]"
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
            }
        }
    }
    if {[dict size $pins] < 2} { return {} }

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        set count 0
        while {[$shapes next $shape]} {
            set owner shape[incr count]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                foreach box [[$shape getTechVia] getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner]
            }
        }
    }

    foreach box $boxes { set parent([lindex $box 5]) [lindex $box 5] }
    set by_layer [dict create]
    foreach box $boxes { dict lappend by_layer [lindex $box 0] $box }
    dict for {layer group} $by_layer {
        set size [llength $group]
        for {set i 0} {$i < $size} {incr i} {
            lassign [lindex $group $i] - xl yl xh yh owner
            for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
                lassign [lindex $group $j] - xl2 yl2 xh2 yh2 owner2
                if {$xl <= $xh2 && $xl2 <= $xh && $yl <= $yh2 && $yl2 <= $yh} {
                    set root [find_root parent $owner]
                    set root2 [find_root parent $owner2]
                    if {$root ne $root2} { set parent($root2) $root }
                }
            }
        }
    }
    set first [find_root parent pin0]
    set unreached {}
    dict for {owner name} $pins {
        if {[find_root parent $owner] ne $first} { lappend unreached $name }
    }
    return $unreached
}

# FINAL DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $final_def
set block [ord::get_db_block]

# CHECKS
set drc_report [file join $reports eco_final_drc.rpt]
drt::check_drc -output_file $drc_report
set violations [violation_count $drc_report]
set antennas [check_antennas -report_file [file join $reports eco_final_antennas.rpt]]

set channel [open $nets_file]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set open_nets 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { flow_fail "no net $name in $final_def" }
    set unreached [unreached_pins $net]
    if {[llength $unreached]} {
        incr open_nets
        puts "eco check: $name does not reach [join $unreached]"
    }
}

puts "eco check: $violations rule violations, $antennas antenna violations,\
    $open_nets open nets of [llength $names]"
report_stage_use eco_check
if {$violations || $antennas || $open_nets} { flow_fail "the routed ECO fails its checks" }

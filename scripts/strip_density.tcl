source [file join [file dirname [info script]] .. flow common.tcl]

set stage [setting STAGE placed]
open_stage $stage
set block [ord::get_db_block]
set core [$block getCoreArea]

# REGIONS
# The spaces between the SRAM columns, from the south core edge to the column tops, and the north band
# above the columns over the whole core width.
set columns {}
set top 0
foreach inst [sram_instances] {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    set top [expr {max($top, [$box yMax])}]
}
set columns [lsort -unique -integer -index 0 $columns]
if {[llength $columns] < 2} { flow_fail "no SRAM columns in $stage" }

set regions {}
set west [$core xMin]
foreach column $columns {
    lassign $column x1 x2
    if {$x1 - $west > [dbu 1]} { lappend regions [list "strip [microns $west] to [microns $x1]" $west [$core yMin] $x1 $top] }
    set west $x2
}
if {[$core xMax] - $west > [dbu 1]} { lappend regions [list "strip [microns $west] to [microns [$core xMax]]" $west [$core yMin] [$core xMax] $top] }
lappend regions [list "north band" [$core xMin] $top [$core xMax] [$core yMax]]

# Overlap of two boxes given as corner lists, in square dbu
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Hard blockages take their area off a region. A partial one counts at its density.
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set allowed [expr {[$blockage getMaxDensity] > 0 ? [$blockage getMaxDensity] / 100.0 : 0.0}]
    lappend blockages [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $allowed]
}

set cell_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master || [$master isFiller]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $regions {
        lassign $region name x1 y1 x2 y2
        if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
            dict incr cell_area $name [expr {[$box getDX] * [$box getDY]}]
            break
        }
    }
}

# REPORT
set square [expr {double([$block getDefUnits]) ** 2 * 1e6}]
puts "Strip density of $stage"
puts [format "%-28s %9s %10s %10s %8s" region "width um" "cells mm2" "room mm2" density]
foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set room [expr {double($x2 - $x1) * ($y2 - $y1)}]
    foreach entry $blockages {
        lassign $entry box allowed
        set room [expr {$room - (1.0 - $allowed) * [overlap $box [list $x1 $y1 $x2 $y2]]}]
    }
    set cells [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0}]
    puts [format "%-28s %9.1f %10.3f %10.3f %7.1f%%" $name [microns [expr {$x2 - $x1}]] [expr {$cells / $square}] \
        [expr {$room / $square}] [expr {$room > 0 ? 100.0 * $cells / $room : 0}]]
}

source [file join [file dirname [info script]] common.tcl]

open_stage 7_detail_place
read_libraries
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_dbu [dbu $row_height]
set site_dbu [dbu $site_width]

# ROWS
# Row pieces by their y, as spans in x, so that a footprint can be tested against them.
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $row_spans]]

proc covered_by_rows {x0 y0 x1 y1} {
    foreach y $::row_ys {
        if {$y + $::row_dbu <= $y0 || $y >= $y1} continue
        set found 0
        foreach span [dict get $::row_spans $y] {
            if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} { set found 1; break }
        }
        if {!$found} { return 0 }
    }
    return 1
}

# PIN DENSITY
# Pins a bin from the legal placement. A group goes to the bin with the fewest pins near its place,
# since a crowded bin is where the router needs its tracks.
set bin [dbu $spare_bin]
set bins_x [expr {([$core xMax] - [$core xMin]) / $bin + 1}]
set bins_y [expr {([$core yMax] - [$core yMin]) / $bin + 1}]
set pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bx [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
    set by [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
    dict incr pins "$bx $by" [llength [$inst getITerms]]
}
proc bin_pins {bx by} {
    if {[dict exists $::pins "$bx $by"]} { return [dict get $::pins "$bx $by"] }
    return 0
}
set pin_counts [lsort -integer [dict values $pins]]
set pin_median [lindex $pin_counts [expr {[llength $pin_counts] / 2}]]
set pin_crowded [lindex $pin_counts [expr {[llength $pin_counts] * 9 / 10}]]

# GROUP FOOTPRINT
# Cells in a fixed order, laid out in spare_group_rows rows with spare_padding free sites beside
# each cell. Inputs are counted for the tie cells, at most spare_tie_fanout pins a tie cell.
set group_masters {}
set input_count 0
foreach {master count} $spare_mix {
    set lef_master [$db findMaster $master]
    if {$lef_master eq "NULL"} { flow_fail "no master $master for the spare groups" }
    for {set index 0} {$index < $count} {incr index} { lappend group_masters $master }
    foreach mterm [$lef_master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr input_count $count }
    }
}
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set group_width 0
foreach master [concat $group_masters [lrepeat $tie_count $spare_tie_cell]] {
    incr group_width [expr {[[$db findMaster $master] getWidth] + 2 * $spare_padding * $site_dbu}]
}
set row_width [expr {(($group_width + $spare_group_rows - 1) / $spare_group_rows / $site_dbu + 4) * $site_dbu}]
set footprint_height [expr {$spare_group_rows * $row_dbu}]
puts [format "spare group: %d cells, %d inputs on %d tie cells, footprint %.2f x %.2f um" \
    [llength $group_masters] $input_count $tie_count [microns $row_width] [microns $footprint_height]]

# Lower left corner of a footprint whose bin is free of macros and rows hold it whole, or "".
proc footprint_at {bx by} {
    set x [expr {[$::core xMin] + $bx * $::bin + $::bin / 2 - $::row_width / 2}]
    set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_dbu) * $::site_dbu}]
    set y [expr {[$::core yMin] + (($by * $::bin + $::bin / 2 - $::footprint_height / 2) / $::row_dbu) * $::row_dbu}]
    if {$x < [$::core xMin] || $y < [$::core yMin]} { return "" }
    if {![covered_by_rows $x $y [expr {$x + $::row_width}] [expr {$y + $::footprint_height}]]} { return "" }
    return [list $x $y]
}

# The least crowded bin that holds a footprint within reach of a point, or "". The search widens
# twice while it finds no bin or only crowded ones, over the ninth decile of pins a bin.
proc group_place {x y} {
    set best ""
    foreach reach [list $::spare_search [expr {2 * $::spare_search}] [expr {3 * $::spare_search}]] {
        set span [expr {int(ceil($reach / $::spare_bin))}]
        set cx [expr {($x - [$::core xMin]) / $::bin}]
        set cy [expr {($y - [$::core yMin]) / $::bin}]
        for {set bx [expr {$cx - $span}]} {$bx <= $cx + $span} {incr bx} {
            for {set by [expr {$cy - $span}]} {$by <= $cy + $span} {incr by} {
                if {$bx < 0 || $by < 0 || $bx >= $::bins_x || $by >= $::bins_y} continue
                if {[dict exists $::taken "$bx $by"]} continue
                set corner [footprint_at $bx $by]
                if {$corner eq ""} continue
                set cost [list [bin_pins $bx $by] [expr {abs($bx - $cx) + abs($by - $cy)}]]
                if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
                    ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
                    set best [list $cost $bx $by $corner]
                }
            }
        }
        if {$best ne "" && [lindex $best 0 0] <= $::pin_crowded} { return [lrange $best 1 end] }
    }
    return [lrange $best 1 end]
}

# GRID
# Points on a checkerboard of spare_pitch, so that the diamond of that Manhattan radius around each
# point tiles the core. A point over a macro takes the nearest rows within reach, or is dropped.
set taken [dict create]
set groups {}
set pitch [dbu $spare_pitch]
for {set row 0} {[$core yMin] + $pitch / 2 + $row * $pitch < [$core yMax]} {incr row} {
    for {set column 0} {[$core xMin] + $pitch / 2 + $column * $pitch < [$core xMax]} {incr column} {
        if {($row + $column) % 2} continue
        set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
        set y [expr {[$core yMin] + $pitch / 2 + $row * $pitch}]
        set place [group_place $x $y]
        if {$place eq ""} continue
        lassign $place bx by corner
        dict set taken "$bx $by" 1
        lappend groups [list $corner [bin_pins $bx $by]]
    }
}
set lattice_groups [llength $groups]

# Row sites sampled every spare_sample um along every fifth row. Any sample farther than
# spare_reach from every group gets a group of its own near it.
proc farthest_sample {} {
    set worst ""
    set step [dbu $::spare_sample]
    set half_x [expr {$::row_width / 2}]
    set half_y [expr {$::footprint_height / 2}]
    set centres [lmap group $::groups { list [expr {[lindex $group 0 0] + $half_x}] [expr {[lindex $group 0 1] + $half_y}] }]
    for {set index 0} {$index < [llength $::row_ys]} {incr index 5} {
        set y [lindex $::row_ys $index]
        foreach span [dict get $::row_spans $y] {
            for {set x [lindex $span 0]} {$x <= [lindex $span 1]} {incr x $step} {
                set nearest ""
                foreach centre $centres {
                    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                }
                if {$worst eq "" || $nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
            }
        }
    }
    return $worst
}
while 1 {
    lassign [farthest_sample] distance x y
    if {$distance <= [dbu $spare_reach]} break
    set place [group_place $x $y]
    if {$place eq ""} { flow_fail [format "no room for a spare group near (%.1f, %.1f)" [microns $x] [microns $y]] }
    lassign $place bx by corner
    dict set taken "$bx $by" 1
    lappend groups [list $corner [bin_pins $bx $by]]
    puts [format "added a spare group near (%.1f, %.1f), %.1f um from the nearest" [microns $x] [microns $y] [microns $distance]]
}
set crowded [llength [lsearch -all -inline -not [lmap group $groups { expr {[lindex $group 1] > $pin_crowded} }] 0]]
puts [format "spare groups: %d on the grid, %d added for reach; pins in their bins %d at most, %d over the ninth decile (%d pins), median %d" \
    $lattice_groups [expr {[llength $groups] - $lattice_groups}] \
    [tcl::mathfunc::max {*}[lmap group $groups { lindex $group 1 }]] $crowded $pin_crowded $pin_median]

# CELLS
# Every input of a group is tied low by one of the group's own tie cells. Outputs stay open.
set tie_mterm [lindex [split [lsearch -inline $tie_pins $spare_tie_cell/*] /] 1]
set spares {}
set group_index 0
foreach group $groups {
    lassign [lindex $group 0] x0 y0
    set x $x0
    set y $y0
    set masters [concat [lrepeat $tie_count $spare_tie_cell] $group_masters]
    set names {}
    set cells {}
    foreach master $masters {
        set short [string map {sg13g2_ {}} $master]
        set number [llength [lsearch -all $names ${short}_*]]
        set name spare_${group_index}_${short}_$number
        lappend names ${short}_$number
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$inst eq "NULL"} { flow_fail "can't make $name" }
        set width [expr {[[$inst getMaster] getWidth] + 2 * $spare_padding * $site_dbu}]
        if {$x + $width > $x0 + $row_width} {
            set x $x0
            incr y $row_dbu
        }
        $inst setLocation [expr {$x + $spare_padding * $site_dbu}] $y
        $inst setPlacementStatus PLACED
        incr x $width
        lappend cells $inst
    }

    set ties [lrange $cells 0 [expr {$tie_count - 1}]]
    set tie_index 0
    set loads 0
    foreach tie $ties {
        set net [odb::dbNet_create $block [$tie getName]_low]
        [$tie findITerm $tie_mterm] connect $net
        lappend tie_nets($group_index) $net
    }
    foreach inst [lrange $cells $tie_count end] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {$loads == $spare_tie_fanout} {
                incr tie_index
                set loads 0
            }
            $iterm connect [lindex $tie_nets($group_index) $tie_index]
            incr loads
        }
    }
    lappend spares {*}$cells
    incr group_index
}
set_placement_padding -instances [lmap inst $spares { get_cells [$inst getName] }] \
    -left $spare_padding -right $spare_padding

# LEGALIZE
# The groups are then locked and marked, so that no later placement, tree or repair moves, sizes or
# buffers them.
detailed_placement
check_placement -verbose
foreach inst $spares {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
foreach group [array names tie_nets] {
    foreach net $tie_nets($group) { $net setDoNotTouch 1 }
}

# REPORT
# One line a spare for the layout check: group, instance, master, x and y in um, and the
# orientation as DEF writes it.
set area 0.0
set channel [open [file join $layout_dir spares.txt] w]
foreach inst $spares {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    lassign [$inst getLocation] x y
    puts $channel [format "%s %s %s %.3f %.3f %s" $group [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]]]
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
close $channel
puts [format "spares: %d groups, %d cells, %.1f um2" [llength $groups] [llength $spares] $area]
report_design_area
report_stage_use spares

save_stage placed 1

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set srams [sram_instances]
if {![llength $srams]} { flow_fail "no $sram_master in the design" }

# MATCH COLUMNS
# Every pattern must find exactly one SRAM, and every SRAM must be found once.
set columns {}
foreach {column side south north} $sram_columns {
    set pair {}
    foreach pattern [list $south $north] {
        set matches {}
        foreach inst $srams {
            if {[string match $pattern [plain_name $inst]]} { lappend matches $inst }
        }
        if {[llength $matches] != 1} {
            flow_fail "column $column: '$pattern' matches [llength $matches] SRAMs: [lmap i $matches {$i getName}]"
        }
        lappend pair [lindex $matches 0]
    }
    lappend columns [list $column $side {*}$pair]
}
set placed [lsort -unique [concat {*}[lmap entry $columns {lrange $entry 2 3}]]]
if {[llength $placed] != [llength $srams]} {
    set missing [lmap inst $srams { if {$inst in $placed} continue; $inst getName }]
    flow_fail "SRAMs in no column: $missing"
}

# COLUMN POSITIONS
# A quarter turn makes the macro tall; its width is the LEF height.
set master [[lindex $srams 0] getMaster]
set column_width  [$master getHeight]
set macro_height  [$master getWidth]
set site_dbu      [dbu $site_width]
set row_dbu       [dbu $row_height]
set core_width    [expr {[$core xMax] - [$core xMin]}]

set fixed_space 0
set engine_regions 0
dict for {column space} $column_spacing {
    if {$space eq "engine"} { incr engine_regions } else { incr fixed_space [dbu $space] }
}
set engine_width [expr {($core_width - [llength $columns] * $column_width - $fixed_space) / $engine_regions}]
if {$engine_width < [dbu 400]} { flow_fail "engine regions only [microns $engine_width] um wide" }

set track_dbu [dbu $track_pitch_y]
set clearance [dbu $row_edge_clearance]
set north_offset [expr {int(ceil(double($macro_height + [dbu $column_gap]) / $track_dbu)) * $track_dbu}]
while {1} {
    set bottom [expr {$north_offset % $row_dbu}]
    set top [expr {($north_offset + $macro_height) % $row_dbu}]
    if {$bottom >= $clearance && $bottom <= $row_dbu - $clearance &&
        $top >= $clearance && $top <= $row_dbu - $clearance} break
    incr north_offset $track_dbu
}

set x [$core xMin]
foreach entry $columns {
    lassign $entry column side south north
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_dbu / 2) / $site_dbu) * $site_dbu}]
    set orientation [dict get $pin_side_orientation $side]
    foreach inst [list $south $north] y [list [$core yMin] [expr {[$core yMin] + $north_offset}]] {
        $inst setOrient $orientation
        $inst setLocation $x $y
    }
    puts [format "column %d at x %.2f um, pins %s: %s, %s" $column [microns $x] $side \
        [$south getName] [$north getName]]

    set x [expr {$x + $column_width}]
    if {[dict exists $column_spacing $column]} {
        set space [dict get $column_spacing $column]
        set x [expr {$x + ($space eq "engine" ? $engine_width : [dbu $space])}]
    }
}
set column_top [expr {[$core yMin] + $north_offset + $macro_height}]
if {$column_top > [$core yMax]} { flow_fail "the columns stand above the core" }
if {$x > [$core xMax] + $site_dbu} { flow_fail "the columns run past the east core edge" }

# KEEP-OUTS
# Hard blockage over each column and its halo, thin on the pin side so that the capture and
# launch registers sit close to the pins.
set keepouts {}
foreach entry $columns {
    lassign $entry column side south north
    set box [$south getBBox]
    set west [expr {$side eq "west" ? $halo_pin_side : $halo_back}]
    set east [expr {$side eq "east" ? $halo_pin_side : $halo_back}]
    set x1 [expr {max([$core xMin], [$box xMin] - [dbu $west])}]
    set x2 [expr {min([$core xMax], [$box xMax] + [dbu $east])}]
    set y2 [expr {min([$core yMax], $column_top + [dbu $halo_back])}]
    odb::dbBlockage_create $block $x1 [$core yMin] $x2 $y2
    lappend keepouts [list $column $side $x1 $x2]
}

# Channels that pins face get a partial blockage, so that the wrapper and pipeline logic, not
# unrelated cells, fill them. A gap that no pins face is for routes only.
foreach left [lrange $keepouts 0 end-1] right [lrange $keepouts 1 end] {
    lassign $left column left_side - x1
    lassign $right - right_side x2 -
    set space [dict get $column_spacing $column]
    if {$space eq "engine" || $x2 <= $x1} continue
    if {$left_side eq "east" || $right_side eq "west"} {
        set blockage [odb::dbBlockage_create $block $x1 [$core yMin] $x2 $column_top]
        $blockage setMaxDensity $channel_max_density
        puts [format "channel east of column %d: %.2f um, at most %d%% cells" \
            $column [microns [expr {$x2 - $x1}]] $channel_max_density]
    } else {
        odb::dbBlockage_create $block $x1 [$core yMin] $x2 [expr {$column_top + [dbu $halo_back]}]
        puts [format "gap east of column %d: %.2f um, routes only" $column [microns [expr {$x2 - $x1}]]]
    }
}

# FIRM is written to DEF as FIXED.
foreach inst $srams { $inst setPlacementStatus FIRM }
cut_rows -halo_width_x 0 -halo_width_y 0

# Rows under hard blockages go too, so that no rail is left there without a strap.
set hard {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach cut $hard {
        if {[$cut yMin] < [$box yMax] && [$cut yMax] > [$box yMin] &&
            [$cut xMin] < [$box xMax] && [$cut xMax] > [$box xMin]} {
            lappend cuts [list [$cut xMin] [$cut xMax]]
        }
    }
    if {![llength $cuts]} continue

    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set piece 0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_start cut_end
        set sites [expr {($cut_start - $x) / $pitch}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_[incr piece] $site $x $y $orient HORIZONTAL $sites $pitch
        }
        set x [expr {max($x, $x + (($cut_end - $x + $pitch - 1) / $pitch) * $pitch)}]
    }
    set sites [expr {($end - $x) / $pitch}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_[incr piece] $site $x $y $orient HORIZONTAL $sites $pitch
    }
}

# CHECKS
foreach inst $srams {
    if {![$inst isFixed]} { flow_fail "[$inst getName] is not fixed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        flow_fail "[$inst getName] lies outside the core"
    }
}
puts [format "north band %.2f um above the columns" [microns [expr {[$core yMax] - $column_top}]]]
save_stage 2_macros

source [file join [file dirname [info script]] common.tcl]

open_stage 6_global_place
read_libraries
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc place_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { flow_fail "can't make $name" }
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc location_of {iterm} {
    return [[$iterm getInst] getLocation]
}

# SYNCHRONIZERS
# Each tree starts at the output of a reset synchronizer, the test-mode select behind its second
# stage. Synthesis and placement have buffered these nets for fan-out, so every buffer on them goes
# and each tree's loads are taken with their polarity. An inverter on the way would need a tree of
# its own and stops the stage.
set trees {}
set second_stages {}
foreach inst [$block getInsts] {
    if {[string match $reset_sync_pattern [plain_name $inst]]} { lappend second_stages $inst }
}
foreach inst $second_stages {
    set name [plain_name $inst]
    set stage2_net [[output_of $inst] getNet]

    # Timing repair in placement may buffer the hop to the select. Those buffers go too, and their
    # loads return to the second stage's net.
    set hop_buffers {}
    set hop_loads {}
    set front [list $stage2_net]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                lappend hop_buffers [$load getInst]
                lappend front [[output_of [$load getInst]] getNet]
            } elseif {$net ne $stage2_net} {
                lappend hop_loads $load
            }
        }
    }
    foreach load $hop_loads {
        set pin [[$load getMTerm] getName]
        set load_inst [$load getInst]
        $load disconnect
        [$load_inst findITerm $pin] connect $stage2_net
    }
    foreach buffer $hop_buffers {
        set net [[output_of $buffer] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }

    set select ""
    foreach load [$stage2_net getITerms] {
        if {[$load isInputSignal] && [string match sg13g2_mux2_* [[[$load getInst] getMaster] getName]]} {
            set select [$load getInst]
        }
    }
    if {$select eq ""} { flow_fail "$name drives no test-mode select" }
    regexp {^(.*)\.stage2} $name -> prefix
    lappend trees [list $prefix $inst $select]
}
if {[llength $trees] != [dict size $reset_trees]} {
    flow_fail "found [llength $trees] reset synchronizers, the settings name [dict size $reset_trees]"
}

set removed 0
foreach tree $trees {
    lassign $tree prefix stage2 select
    set root_net [[output_of $select] getNet]
    set buffers {}
    set sinks {}
    set front [list $root_net]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[[$load getInst] getMaster] getName]
            if {[string match sg13g2_inv_* $master]} { flow_fail "an inverter ([[$load getInst] getName]) on the reset tree of $prefix" }
            if {[string match sg13g2_buf_* $master]} {
                lappend buffers [$load getInst]
                lappend front [[output_of [$load getInst]] getNet]
            } else {
                lappend sinks $load
            }
        }
    }
    foreach buffer $buffers {
        set net [[output_of $buffer] getNet]
        odb::dbInst_destroy $buffer
        if {$net ne $root_net} { odb::dbNet_destroy $net }
    }
    foreach sink $sinks {
        set inst [$sink getInst]
        set pin [[$sink getMTerm] getName]
        $sink disconnect
        [$inst findITerm $pin] connect $root_net
    }
    incr removed [llength $buffers]
    dict set tree_sinks $prefix $sinks
    dict set tree_root $prefix [list $stage2 $select $root_net]
    puts [format "%s: %d loads, %d buffers removed" $prefix [llength $sinks] [llength $buffers]]
}

# CLOCK STRIPS
# The same strips as the clock tree's: the spaces between SRAM columns wider than
# clock_strip_min_space, each reaching halfway across the columns beside it.
set column_spans {}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    dict set column_spans [$box xMin] [$box xMax]
    set column_top [expr {max([info exists column_top] ? $column_top : 0, [$box yMax])}]
}
set columns [lsort -integer -index 0 [lmap {west east} $column_spans { list $west $east }]]
set bounds [list [$core xMin]]
set previous ""
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
    set west [lindex $columns $index 1]
    set east [lindex $columns [expr {$index + 1}] 0]
    if {$east - $west < [dbu $clock_strip_min_space]} continue
    if {$previous ne ""} { lappend bounds [expr {($previous + $west) / 2}] }
    set previous $east
}
lappend bounds [$core xMax]
proc strip_of {x} {
    for {set strip 0} {$strip < [llength $::bounds] - 2} {incr strip} {
        if {$x < [lindex $::bounds [expr {$strip + 1}]]} { return $strip }
    }
    return [expr {[llength $::bounds] - 2}]
}
set trunk_y [expr {$column_top + [dbu $reset_trunk_offset]}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]

# TREE
# Loads are split by position into at most reset_fanout parts at each level, each part under a buffer
# at its centre, so that every driver has at most reset_fanout loads and every branch of a part has
# the same number of levels.
proc split_loads {loads parts} {
    if {$parts <= 1 || [llength $loads] <= 1} { return [list $loads] }
    set xs [lmap load $loads { lindex [location_of $load] 0 }]
    set ys [lmap load $loads { lindex [location_of $load] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list compare_axis $axis] $loads]
    set half [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $half / $parts}]
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $half] \
        [split_loads [lrange $sorted $cut end] [expr {$parts - $half}]]]
}
proc compare_axis {axis a b} {
    return [expr {[lindex [location_of $a] $axis] - [lindex [location_of $b] $axis]}]
}

proc levels_for {count} {
    set levels 1
    set reach $::reset_fanout
    while {$reach < $count} {
        set reach [expr {$reach * $::reset_fanout}]
        incr levels
    }
    return $levels
}

set tree_cells {}
set tree_nets {}
proc new_buffer {prefix master x y} {
    set index [llength $::tree_cells]
    set inst [place_cell reset_${prefix}_$index $master $x $y]
    set net [odb::dbNet_create [ord::get_db_block] reset_${prefix}_${index}_net]
    [$inst findITerm X] connect $net
    lappend ::tree_cells $inst
    lappend ::tree_nets $net
    return $inst
}

# Builds the levels below a driver, which sits at the loads' centre. The cell of each level comes
# from reset_level_cells, counted up from the registers.
proc build_below {prefix driver_net loads} {
    set levels [levels_for [llength $loads]]
    if {$levels == 1} {
        foreach load $loads {
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            $load disconnect
            [$inst findITerm $pin] connect $driver_net
        }
        return
    }
    set per_part [expr {int(pow($::reset_fanout, $levels - 1))}]
    set parts [expr {([llength $loads] + $per_part - 1) / $per_part}]
    set cell [lindex $::reset_level_cells [expr {min($levels - 2, [llength $::reset_level_cells] - 1)}]]
    foreach part [split_loads $loads $parts] {
        lassign [centre $part] x y
        set buffer [new_buffer $prefix $cell $x $y]
        [$buffer findITerm A] connect $driver_net
        build_below $prefix [[$buffer findITerm X] getNet] $part
    }
}

# Moves a synchronizer's two stages and its select beside the root.
proc move_beside {insts x y} {
    set offset 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {int($x - $offset - $width - [dbu 2])}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        incr offset [expr {$width + [dbu 2]}]
    }
}

dict for {prefix style} $reset_trees {
    if {![dict exists $tree_root $prefix]} { flow_fail "no reset synchronizer $prefix" }
    lassign [dict get $tree_root $prefix] stage2 select root_net
    set loads [dict get $tree_sinks $prefix]
    set first [llength $tree_cells]
    set stage1 [$block findInst [string map [list stage2 stage1] [$stage2 getName]]]
    if {$stage1 eq "NULL"} { flow_fail "no first stage beside [$stage2 getName]" }

    if {$style eq "spine"} {
        # Root at the middle of the clock trunk line, one buffer on that line above each strip's
        # loads, and each strip's loads below it.
        set root [new_buffer $prefix $reset_root_cell $middle_x $trunk_y]
        set root_out [[$root findITerm X] getNet]
        set strips [dict create]
        foreach load $loads { dict lappend strips [strip_of [lindex [location_of $load] 0]] $load }
        foreach strip [lsort -integer [dict keys $strips]] {
            set strip_loads [dict get $strips $strip]
            lassign [centre $strip_loads] x y
            set spine [new_buffer $prefix $reset_root_cell $x $trunk_y]
            [$spine findITerm A] connect $root_out
            build_below $prefix [[$spine findITerm X] getNet] $strip_loads
            puts [format "%s strip %d: %d loads, spine buffer at x %.1f um" $prefix $strip [llength $strip_loads] [microns $x]]
        }
        set root_x $middle_x
        set root_y $trunk_y
    } else {
        lassign [centre $loads] root_x root_y
        set root [new_buffer $prefix $reset_root_cell $root_x $root_y]
        build_below $prefix [[$root findITerm X] getNet] $loads
    }
    [$root findITerm A] connect $root_net
    move_beside [list $select $stage2 $stage1] $root_x $root_y
    puts [format "%s: %d loads, %d buffers, root at (%.1f, %.1f) um" $prefix [llength $loads] \
        [expr {[llength $tree_cells] - $first}] [microns $root_x] [microns $root_y]]
}

# Later repair must leave the trees as built: it neither sizes nor buffers them, so no hold buffer
# lands on a reset net.
$root_net setDoNotTouch 0
foreach inst $tree_cells { $inst setDoNotTouch 1 }
foreach net $tree_nets { $net setDoNotTouch 1 }
dict for {prefix entry} $tree_root { [lindex $entry 2] setDoNotTouch 1 }
puts "reset trees: $removed buffers removed, [llength $tree_cells] built"
report_stage_use reset_tree

save_stage 6_reset_tree

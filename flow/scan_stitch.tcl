source [file join [file dirname [info script]] common.tcl]

open_stage 6_reset_tree
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Follows a clock pin back through buffers, inverters and clock gates to its port. Returns the
# port and the number of inversions on the way.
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
        set master [[[$driver getInst] getMaster] getName]
        set through ""
        dict for {pattern step} $::clock_path_cells {
            if {[string match $pattern $master]} { set through $step; break }
        }
        if {$through eq ""} { return "" }
        lassign $through pin inverts
        incr inversions $inverts
        set iterm [[$driver getInst] findITerm $pin]
    }
    return ""
}

proc on_edge {insts edge} {
    set found {}
    foreach inst $insts {
        if {[dict get $::edge_of $inst] eq $edge} { lappend found $inst }
    }
    return $found
}

# CLASSIFY FLOPS
set scan_masters [dict values $scan_swap]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { lappend flops $inst }
}
if {![llength $flops]} { flow_fail "no scan flops" }

set groups [dict create]
set sync_flops {}
foreach inst $flops {
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} { flow_fail "[$inst getName]: clock pin leads to no port" }
    lassign $source clock inversions
    if {$clock ni $scan_domain_clocks} { flow_fail "[$inst getName]: clocked from $clock" }
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    dict lappend groups $clock $inst
    dict set edge_of $inst $edge
    foreach pattern $sync_flop_patterns {
        if {[string match $pattern [plain_name $inst]]} { lappend sync_flops $inst; break }
    }
}

# A synchronizer's first stage is the one whose data input comes from no other synchronizer flop.
set first_stages {}
foreach inst $sync_flops {
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver eq "" || [$driver getInst] ni $sync_flops} { lappend first_stages $inst }
}

# CHAIN COUNT
# Each clock has chains of its own, as many as its share of the flops, and at least one.
set total [llength $flops]
set shares [dict create]
set assigned 0
foreach clock [lrange $scan_domain_clocks 1 end] {
    if {![dict exists $groups $clock]} continue
    set count [expr {max(1, round(double($scan_chains) * [llength [dict get $groups $clock]] / $total))}]
    dict set shares $clock $count
    incr assigned $count
}
set main_clock [lindex $scan_domain_clocks 0]
set chain_counts [dict create]
if {[dict exists $groups $main_clock]} { dict set chain_counts $main_clock [expr {$scan_chains - $assigned}] }
set chain_counts [dict merge $chain_counts $shares]
dict for {clock count} $chain_counts {
    if {$count < 1} { flow_fail "no chain left for $clock" }
}

# ORDER
# Each clock's flops are cut into vertical stripes of equal count, one a chain, and each stripe is
# walked as a serpentine in bands. Falling-edge flops come first, since the approved list has no
# lockup latch and a falling-edge flop may only follow one of its own kind at the head. They are
# walked from the north end down, so that the head is nearest the scan pins in the north band and
# the rising-edge flops that follow come back up to the scan outputs.
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts band direction} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order [expr {$direction eq "down" ? "-decreasing" : "-increasing"}]
    return [lmap entry [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set band [dbu $scan_band_height]
set chains {}
dict for {clock count} $chain_counts {
    set sorted [lmap entry [lsort -integer -index 0 [lmap inst [dict get $groups $clock] {
        list [lindex [location $inst] 0] $inst
    }]] { lindex $entry 1 }]
    set size [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set stripe [lrange $sorted [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
        set chain [concat [serpentine [on_edge $stripe fall] $band down] [serpentine [on_edge $stripe rise] $band up]]

        # No chain ends on a synchronizer's first stage: the last other flop takes its place.
        if {[lindex $chain end] in $first_stages} {
            for {set last [expr {[llength $chain] - 2}]} {$last >= 0} {incr last -1} {
                if {[lindex $chain $last] ni $first_stages && [dict get $edge_of [lindex $chain $last]] eq "rise"} break
            }
            if {$last < 0} { flow_fail "a $clock chain holds only synchronizer first stages" }
            set moved [lindex $chain $last]
            set chain [concat [lreplace $chain $last $last] [list $moved]]
        }
        lappend chains [list $clock $chain]
    }
}

# STATED CHAINS
# The constraints time each chain's scan ports against one clock, so the chains
# must be the ones they state.
source [file join [file dirname $func_sdc] lce.scan_chains.tcl]
set built [dict create]
set index 0
foreach entry $chains {
    dict lappend built [lindex $entry 0] $index
    incr index
}
foreach clock [lsort -unique [concat [dict keys $built] [dict keys $scan_chains_of_clock]]] {
    set have [expr {[dict exists $built $clock] ? [dict get $built $clock] : {}}]
    set stated [expr {[dict exists $scan_chains_of_clock $clock] ? [dict get $scan_chains_of_clock $clock] : {}}]
    if {[lsort -integer $have] ne [lsort -integer $stated]} {
        flow_fail "$clock chains are {$have}, the constraints state {$stated}"
    }
}

# SCAN OUTPUTS
# The RTL ties the scan outputs low. Their drivers go, with whatever fed only them.
proc remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [loads_of $net]} return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial]} { lappend inputs $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[loads_of $net]} continue
        set driver [driver_of $net]
        if {$driver ne ""} { remove_unloaded [$driver getInst] }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
}

proc port_bit_net {name index} {
    set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
    if {$bterm eq "NULL"} { flow_fail "no port $name\[$index\]" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "$name\[$index\]"]
        $bterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster $scan_out_buffer]
if {$buffer_master eq "NULL"} { flow_fail "no master $scan_out_buffer" }

# STITCH
set report [open [file join $layout_dir scan_chains.txt] w]
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set previous [port_bit_net $scan_in_port $index]
    foreach inst $chain {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set output [port_bit_net $scan_out_port $index]
    set driver [driver_of $output]
    if {$driver ne ""} {
        $driver disconnect
        remove_unloaded [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output
    lassign [location [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set falling [llength [on_edge $chain fall]]
    puts [format "chain %2d: %-8s %5d flops, %4d on the falling edge" $index $clock [llength $chain] $falling]
    puts $report "chain $index $clock $scan_in_port\[$index\] $scan_out_port\[$index\] [llength $chain]"
    foreach inst $chain { puts $report "  [plain_name $inst] [dict get $edge_of $inst]" }
    incr index
}
close $report

save_stage 7_scan_stitch

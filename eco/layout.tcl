source [file join [file dirname [info script]] .. flow common.tcl]

set eco_start [need_file $::env(ECO_START)]
set eco_patch [need_file $::env(ECO_PATCH)]
set eco_dir $::env(ECO_WORK_DIR)
file mkdir $eco_dir

read_db $eco_start
read_libraries $timing_corners
read_mode_constraints
set block [ord::get_db_block]
source $eco_patch

# The netlist reader kept the escapes of bus brackets in instance names.
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { flow_fail "no instance $name in the start database" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { flow_fail "no net $name in the start database" }
    return $net
}

set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]

# NEW NETS
foreach name $patch_new_nets {
    if {[$block findNet $name] ne "NULL"} { flow_fail "net $name is already in the start database" }
    odb::dbNet_create $block $name
}

# CONNECTIONS
# Each pin leaves its old net for its new one. Both nets lose their wires. The spares, their tie
# nets and the tree nets were marked untouchable for the base's repair, and are marked again after.
set touched [dict create]
set marked {}
proc unmark {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::marked $object
    }
}
foreach entry $patch_connections {
    lassign $entry inst_name pin net_name
    set inst [find_instance $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "no pin $pin on $inst_name" }
    set old [$iterm getNet]
    set new [find_net $net_name]
    unmark $inst
    unmark $new
    if {$old ne "NULL"} {
        unmark $old
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $new
    dict set touched [$new getName] $new
}
foreach object [lsort -unique $marked] { $object setDoNotTouch 1 }

# Every tie net stays, with or without loads, and no cell is added or removed.
if {[llength [$block getInsts]] != $cells_before} { flow_fail "the patch changed the cell count" }
if {[llength [$block getNets]] != $nets_before + [llength $patch_new_nets]} { flow_fail "a net was lost" }

# FAN-OUT
set limit_misses 0
dict for {name net} $touched {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads > 8} {
        puts "eco: $name has $loads loads"
        incr limit_misses
    }
}
if {$limit_misses} { flow_fail "$limit_misses nets over the fan-out limit" }

# WIRES
# Only the touched nets lose theirs, and nothing is placed again.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set channel [open [file join $eco_dir touched_nets.txt] w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel
puts "eco: [llength $patch_connections] pins moved, [llength $patch_new_nets] nets new, [dict size $touched] nets to route"
write_def [file join $eco_dir patched.def]

# TIMING BEFORE ROUTING
# Placement estimates of every net. The new flip-flop's clock leaf and its scan links are timed
# for hold at fast, since a metal-only change can add no buffer.
estimate_parasitics -placement
set flop [find_instance $patch_flop]
lassign $patch_chain_link before after
set after_inst [find_instance $after]
set reports [file join $eco_dir reports]
file mkdir $reports
set channel [open [file join $reports before_route.rpt] w]
foreach {corner side} [list $fast_corner min $slow_corner min $slow_corner max] {
    foreach pin [list [$flop getName]/D [$flop getName]/SCD [$after_inst getName]/SCD] {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -corner $corner]
        if {![llength $paths]} { flow_fail "no $side path to $pin at $corner" }
        set slack [get_property [lindex $paths 0] slack]
        puts $channel [format "%s %s %s %.3f" $corner $side $pin $slack]
        puts [format "eco before routing: %s %s slack to %s %.3f ns" $corner [expr {$side eq "min" ? "hold" : "setup"}] $pin $slack]
    }
}
close $channel
foreach corner $timing_corners {
    report_checks -path_delay min -corner $corner -through [get_pins -of_objects [get_nets eco_*]] -digits 3 \
        -group_path_count 10 > [file join $reports before_route_hold_$corner.rpt]
    report_checks -path_delay max -corner $corner -through [get_pins -of_objects [get_nets eco_*]] -digits 3 \
        -group_path_count 10 > [file join $reports before_route_setup_$corner.rpt]
}
report_stage_use eco_patch

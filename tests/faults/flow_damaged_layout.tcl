source flow/common.tcl

set target [setting DAMAGED_DIR build/gate_damaged]
open_stage final
set block [ord::get_db_block]

proc by_name {objects} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects]
}

proc routed_nets {count} {
    set found {}
    foreach net [by_name [[ord::get_db_block] getNets]] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        if {[llength [$net getITerms]] < 4 || [llength [$net getBTerms]]} continue
        lappend found $net
        if {[llength $found] == $count} break
    }
    return $found
}
lassign [routed_nets 2] unrouted partly

# UNROUTED NET
odb::dbWire_destroy [$unrouted getWire]
puts "unrouted: [$unrouted getName]"

# PARTLY ROUTED NET
# The wire is written again without its last via down to a pin.
set decoder [odb::dbWireDecoder]
$decoder begin [$partly getWire]
set paths {}
set path {}
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
        if {[llength $path]} { lappend paths $path }
        set path [list [list path [$decoder getLayer] [$decoder getWireType]]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
        lappend path [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        lappend path [list via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
        lappend path [list rect {*}[$decoder getRect]]
    } else {
        error "opcode $op is not copied"
    }
}
lappend paths $path
set dropped -1
for {set index [expr {[llength $paths] - 1}]} {$index >= 0} {incr index -1} {
    set first [lindex $paths $index 0]
    if {[[lindex $first 1] getName] eq "Metal1"} {
        set dropped $index
        break
    }
}
if {$dropped < 0} { error "[$partly getName] has no via down to a pin" }
odb::dbWire_destroy [$partly getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $partly]
foreach path [lreplace $paths $dropped $dropped] {
    foreach step $path {
        switch -- [lindex $step 0] {
            path { $encoder newPath [lindex $step 1] [lindex $step 2] }
            point { $encoder addPoint [lindex $step 1] [lindex $step 2] }
            via { $encoder addTechVia [lindex $step 1] }
            rect { $encoder addRect {*}[lrange $step 1 4] }
        }
    }
}
$encoder end
puts "partly routed: [$partly getName], path [expr {$dropped + 1}] of [llength $paths] left out"

# MACROS
lassign [by_name [sram_instances]] loose shifted lifted
$loose setPlacementStatus PLACED
puts "not fixed: [$loose getName]"
lassign [$shifted getLocation] x y
$shifted setPlacementStatus PLACED
$shifted setLocation [expr {$x + [dbu $site_width] / 2}] $y
$shifted setPlacementStatus FIRM
puts "off the site grid: [$shifted getName]"
# 72 tracks up, so that it stays on the track grid and overlaps only
lassign [$lifted getLocation] x y
$lifted setPlacementStatus PLACED
$lifted setLocation $x [expr {$y + 72 * [dbu $track_pitch_y]}]
$lifted setPlacementStatus FIRM
puts "lifted 30.24 um into the macro above it: [$lifted getName]"

# SUPPLY RAIL
# One Metal1 piece of the supply net well inside the core goes.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set removed 0
foreach swire [[$block findNet $supply_net] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1" || [$box yMin] < $middle} continue
        puts [format "rail removed: %s at y %.2f um, x %.2f to %.2f um" $supply_net \
            [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]]]
        odb::dbSBox_destroy $box
        set removed 1
        break
    }
    if {$removed} break
}

# OUTPUTS
# The gate also reads the finish stage's extraction and log, which the damage leaves as they were.
file mkdir $target
write_db [file join $target final.odb]
foreach name {final.spef finish.log} {
    file copy -force [file join $layout_dir $name] [file join $target $name]
}

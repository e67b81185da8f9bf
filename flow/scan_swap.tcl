source [file join [file dirname [info script]] common.tcl]

open_stage 3_pins
set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# SWAP
# The scan twin has two pins more, which swapMaster refuses, so each flop is made anew under its
# own name with the same connections. The scan input is tied to the flop's own output until the
# chains are stitched after placement.
set scan_enable [port_net $scan_enable_port]
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $name]} continue
    set twin [dict get $scan_swap $name]
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { flow_fail "no master $twin" }

    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $instance_name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { flow_fail "$instance_name: $twin has no pin $pin" }
        $iterm connect $net
    }

    set output [$inst findITerm Q]
    set q [$output getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block "${instance_name}_q"]
        $output connect $q
    }
    [$inst findITerm SCD] connect $q
    [$inst findITerm SCE] connect $scan_enable
    dict incr swapped $twin
}

# CHECKS
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_swap [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { flow_fail "$plain flops are still without scan" }
if {![dict size $swapped]} { flow_fail "no flop was swapped" }
dict for {twin count} $swapped { puts "swapped $count flops to $twin" }
save_stage 4_scan_swap

source [file join [file dirname [info script]] common.tcl]

open_stage 11_detail_route
read_libraries $timing_corners
read_mode_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source [file join $flow_dir clock_balance.tcl]
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports

# MACRO PINS
# For each macro: its clock pin, the pins that its read data leaves by, the pins that its address,
# enables and write data enter by, and the clock pins of the registers that capture its read data.
set macros {}
foreach inst [sram_instances] {
    set name [$inst getName]
    set read_pins {}
    set write_pins {}
    set capture {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [get_property $pin is_register_clock]} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[get_property $pin direction] eq "output"} {
            lappend read_pins $pin
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                if {[get_property $load lib_pin_name] ne "D"} continue
                dict set capture "[get_full_name [get_cells -of_objects $load]]/CLK" 1
            }
        } elseif {$driver ne "" && ![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            lappend write_pins $pin
        }
    }
    set root [strip_root [$inst findITerm A_CLK]]
    if {$root eq "" || ![llength $read_pins] || ![llength $write_pins] || ![dict size $capture]} {
        flow_fail "$name: no early root, read pins, write pins or capture registers found"
    }
    dict set macros $name [dict create root $root read $read_pins write $write_pins capture [dict keys $capture]]
}

# PADS
# The buf_2 pads in front of an early buffer, nearest first.
proc root_pads {root} {
    set pads {}
    set pin [[[ord::get_db_block] findInst $root] findITerm A]
    while 1 {
        set driver ""
        foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match clk_pad* [$driver getName]]} break
        lappend pads $driver
        set pin [$driver findITerm A]
    }
    return $pads
}

proc worst_slack {pins option} {
    set paths [find_timing_paths -path_delay max -scene $::slow_corner -group_path_count 1 $option $pins]
    if {![llength $paths]} { flow_fail "no path $option [get_full_name [lindex $pins 0]] and the rest" }
    return [get_property [lindex $paths 0] slack]
}

# MEASURE
# Lead: the capture registers' mean clock arrival less the macro's, midway between early and late.
# Slacks carry the derates and the uncertainty, as sign-off's do.
proc measure {label} {
    set figures [dict create]
    set channel [open [file join $::reports sram_lead_$label.txt] w]
    set line [format "%-58s %-12s %5s %8s %8s %8s" macro root pads lead read hop]
    puts $channel $line
    puts "sram lead $label: $line"
    dict for {name macro} $::macros {
        set macro_time [clock_arrival $name/A_CLK $::slow_corner]
        set times [lmap pin [dict get $macro capture] { clock_arrival $pin $::slow_corner }]
        set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $macro_time}]
        set read [worst_slack [dict get $macro read] -from]
        set hop [worst_slack [dict get $macro write] -to]
        set root [dict get $macro root]
        dict set figures $name [list $root $lead $read $hop]
        set line [format "%-58s %-12s %5d %8.3f %8.3f %8.3f" $name $root [llength [root_pads $root]] $lead $read $hop]
        puts $channel $line
        puts "sram lead $label: $line"
    }
    close $channel
    return $figures
}

proc strip_worst {figures} {
    set worst [dict create]
    dict for {name entry} $figures {
        lassign $entry root lead read hop
        if {![dict exists $worst $root]} { dict set worst $root [list $read $hop] }
        lassign [dict get $worst $root] worst_read worst_hop
        dict set worst $root [list [expr {min($read, $worst_read)}] [expr {min($hop, $worst_hop)}]]
    }
    return $worst
}

# TRIM
# Each pad taken out lengthens the strip's lead by about one pad delay, and each pad put in shortens
# it. A strip whose worst read slack is under its aim loses pads. A strip with a pad or more of read slack over its aim and a hop under the duty-cycle aim
# gains pads, so the lead is no longer than the read path needs.
read_corner_parasitics [file join $reports sram_lead_before]
set figures [measure before]
set delay [dict get $clock_pad_delay $slow_corner]
set changed_nets [dict create]
set added {}
set names_before [dict create]
foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }
dict for {root slacks} [strip_worst $figures] {
    lassign $slacks read hop
    set pads [root_pads $root]
    set count 0
    if {$read < $sram_read_aim} {
        # Pads come out while the hop keeps the duty-cycle aim, and beyond it only down to the read
        # floor. The first pad stays, so the trunk's net is never rerouted.
        set wanted [expr {int(ceil(($sram_read_aim - $read) / $delay))}]
        set needed [expr {max(0, int(ceil(($sram_read_min - $read) / $delay)))}]
        set within_aim [expr {max(0, int(floor(($hop - $sram_hop_aim) / $delay)))}]
        set within_floor [expr {max(0, int(floor(($hop - $sram_hop_min) / $delay)))}]
        set count [expr {-min([llength $pads] - 1, max(min($wanted, $within_aim), min($needed, $within_floor)))}]
    } elseif {$hop < $sram_hop_aim && $read - $delay >= $sram_read_aim} {
        set count [expr {min(int(floor(($read - $sram_read_aim) / $delay)), int(ceil(($sram_hop_aim - $hop) / $delay)))}]
    }
    puts [format "sram lead trim: %-12s read %.3f ns, hop %.3f ns, %d pads, change %+d" $root $read $hop [llength $pads] $count]
    if {!$count} continue
    set early [$block findInst $root]
    set chain [concat [list $root] [lmap pad $pads { $pad getName }]]
    foreach name $chain {
        unset_dont_touch [get_cells $name]
        unset_dont_touch [get_nets -of_objects [get_pins $name/A]]
    }
    for {set index 0} {$index < -$count} {incr index} {
        set pad [lindex $pads $index]
        set input_net [[$pad findITerm A] getNet]
        set output_net [[$pad findITerm X] getNet]
        set early_pin [$early findITerm A]
        $early_pin disconnect
        $early_pin connect $input_net
        dict set changed_nets [$input_net getName] $input_net
        dict unset changed_nets [$output_net getName]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output_net
    }
    lassign [$early getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $clock_pad_cell -load_pins [get_pins $root/A] \
            -buffer_name clk_pad -net_name clk_pad_clock -location [list [microns $x] [microns $y]]
    }
    foreach pad [concat [list $early] [root_pads $root]] {
        set_dont_touch [get_cells [$pad getName]]
        set_dont_touch [get_nets -of_objects [get_pins [$pad getName]/A]]
    }
}
foreach inst [$block getInsts] {
    if {[string match clk_pad* [$inst getName]] && ![dict exists $names_before [$inst getName]]} { lappend added $inst }
}

# REROUTE
# Only new pads may move. Every net whose pins changed loses its wires and is routed again.
if {[dict size $changed_nets] || [llength $added]} {
    global_route -start_incremental
    if {[llength $added]} {
        set held {}
        foreach inst [$block getInsts] {
            if {[lsearch $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held { $inst setPlacementStatus PLACED }
        check_placement
        foreach pad $added {
            foreach iterm [$pad getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
            }
        }
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "sram lead: [dict size $changed_nets] nets rerouted: [lsort [dict keys $changed_nets]]"
    global_route -end_incremental
    set drc_report [file join $reports sram_lead_drc.rpt]
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc $drc_report -verbose 1
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    set antennas [check_antennas -report_file [file join $reports sram_lead_antennas.rpt]]
    if {$violations || $antennas} { flow_fail "the lead trim left $violations router and $antennas antenna violations" }
} else {
    puts "sram lead: no trim"
}

save_stage 11_sram_lead 1

# CHECK
# Every macro's read slack and every hop into a macro must keep its floor at slow.
read_corner_parasitics [file join $reports sram_lead_after]
set figures [measure after]
set failed 0
dict for {name entry} $figures {
    lassign $entry root lead read hop
    if {$read < $sram_read_min || $hop < $sram_hop_min} {
        puts [format "sram lead: %s reads at %.3f ns and its hop keeps %.3f ns" $name $read $hop]
        incr failed
    }
}
report_slack "after the lead"
if {$failed} { flow_fail "$failed macros under the read floor of $sram_read_min ns or the hop floor of $sram_hop_min ns" }

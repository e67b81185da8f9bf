source [file join [file dirname [info script]] .. flow common.tcl]

set stage [setting STAGE ""]
if {$stage eq ""} { flow_fail "STAGE names no stage database" }
set parasitics [setting PARASITICS placement]
set report_corners [list $slow_corner $fast_corner]
set slew_corners [list $slow_corner $typical_corner $fast_corner]
set failures 0

proc fail_item {message} {
    puts "FAIL $message"
    incr ::failures
}

# DESIGN AND TIMING
open_stage $stage
set reports [file join $layout_dir reports]
file mkdir $reports
read_libraries $slew_corners
read_mode_constraints
switch -- $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { read_corner_parasitics [file join $reports clock_$stage] }
    default { flow_fail "PARASITICS is $parasitics, not placement, global_routing or extracted" }
}

# CLOCK NETWORK
# Walks from each clock port through every cell whose output carries the clock, and collects the
# pins on the way. The walk ends at register and macro clock pins.
proc clock_network {port} {
    set pins [list [sta::get_port_pin [get_ports $port]]]
    set nets [list [get_nets -of_objects [get_ports $port]]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lappend pins $load
            foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                set onward [get_nets -quiet -of_objects $output]
                if {$onward ne "" && [sta::is_clock $output]} {
                    lappend pins $output
                    lappend nets $onward
                }
            }
        }
    }
    return $pins
}

# ARRIVALS
# Midway between the early and late arrival, which takes the derates out, of the pin's edge that
# the source edge brings. The source edge time is taken off, so a falling-edge register counts from
# the falling edge.
proc arrival {pin clock source_edge corner} {
    set mark [expr {$source_edge eq "rise" ? "^" : "v"}]
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {![string match "($clock $mark)*" $line]} continue
        set found {}
        foreach {edge times} [lrange $line 2 end] {
            if {[scan $times %f:%f early late] == 2} { lappend found [expr {($early + $late) / 2.0}] }
        }
        if {[llength $found] != 1} break
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set offset [sta::time_sta_ui [lindex $waveform [expr {$source_edge eq "rise" ? 0 : 1}]]]
        return [expr {[lindex $found 0] - $offset}]
    }
    fail_item "[get_full_name $pin]: no single $source_edge arrival of $clock at $corner in: [string map {\n { | }} $text]"
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set channel [open [file join $reports clock_$stage.rpt] w]
proc out {text} {
    puts $text
    puts $::channel $text
}

out "Clock report of $stage, parasitics from $parasitics"

# INSERTION AND SKEW
# Registers only: macros are told apart by their LEF class, since the timer does not mark them.
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend block_masters [[$inst getMaster] getName] }
}
set block_masters [lsort -unique $block_masters]
foreach clock [lmap object [all_clocks] { get_name $object }] {
    set network($clock) [clock_network $clock]
    set registers {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] ni $block_masters} { lappend registers [list $pin $edge] }
        }
    }
    if {![llength $registers]} {
        fail_item "$clock reaches no register"
        continue
    }
    out ""
    out "$clock: [llength $registers] registers, [llength $network($clock)] pins in the tree"
    out [format "  %-18s %9s %9s %9s %9s   %s" corner "min ns" "mean ns" "max ns" "spread" "earliest / latest register"]
    foreach corner $report_corners {
        set times {}
        foreach entry $registers {
            lassign $entry pin edge
            set time [arrival $pin $clock $edge $corner]
            if {$time ne ""} { lappend times [list $time [get_full_name $pin]] }
        }
        if {![llength $times]} continue
        set times [lsort -real -index 0 $times]
        lassign [lindex $times 0] earliest first
        lassign [lindex $times end] latest last
        set average [mean [lmap entry $times { lindex $entry 0 }]]
        out [format "  %-18s %9.3f %9.3f %9.3f %9.3f   %s / %s" $corner $earliest $average $latest \
            [expr {$latest - $earliest}] $first $last]
    }
}

# SRAM CLOCKS
# Each macro's clock against the registers that capture its read data at its pins.
out ""
out "SRAM clock pins against their capture registers (negative: the SRAM is ahead)"
out [format "  %-56s %-18s %9s %9s %9s" macro corner "SRAM ns" "capture" "offset"]
set macros [lmap inst [sram_instances] { get_cells [$inst getName] }]
if {![llength $macros]} { fail_item "no SRAM in the design" }
foreach macro $macros {
    set clock_pin ""
    set capture {}
    foreach pin [get_pins -of_objects $macro] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} { set clock_pin $pin }
        if {[get_property $pin direction] ne "output"} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $load lib_pin_name] ne "D"} continue
            foreach other [get_pins -of_objects [get_cells -of_objects $load]] {
                if {[get_property $other lib_pin_name] eq "CLK"} { dict set capture [get_full_name $other] $other }
            }
        }
    }
    if {$clock_pin eq "" || ![dict size $capture]} {
        fail_item "[get_full_name $macro]: no clock pin or no capture register found"
        continue
    }
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    foreach corner $report_corners {
        set macro_time [arrival $clock_pin $clock rise $corner]
        set times {}
        foreach pin [dict values $capture] {
            set time [arrival $pin $clock rise $corner]
            if {$time ne ""} { lappend times $time }
        }
        if {$macro_time eq "" || ![llength $times]} continue
        out [format "  %-56s %-18s %9.3f %9.3f %9.3f" [get_full_name $macro] $corner $macro_time [mean $times] \
            [expr {$macro_time - [mean $times]}]]
    }
}

# CLOCK SLEW
# The constraints' own limits on clock networks, as write_sdc gives them back: one on a clock for
# its network, or one on the design for every pin.
proc clock_slew_limits {mode} {
    set file [file join $::reports clock_report_$mode.sdc]
    write_sdc -mode $mode -digits 6 $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set limits [dict create]
    foreach line [split $text \n] {
        if {![string match "set_max_transition *" $line]} continue
        if {[string match "* -data_path *" $line]} continue
        if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)\s+(.*)$} $line -> value objects]} {
            flow_fail "unread limit in the $mode constraints: $line"
        }
        if {[string match "*current_design*" $objects]} {
            dict set limits * $value
        } elseif {[regexp {get_clocks\s+\{?([^\]\}]+)} $objects -> names]} {
            foreach name $names { dict set limits $name $value }
        }
    }
    return $limits
}

# Worst of the rising and falling late slew. The report command takes milliseconds a pin, so the
# timer's vertex is asked directly.
proc worst_slew {pin scene} {
    set worst ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge [list $scene] max 0 5]
            if {![string is double -strict $value]} {
                fail_item "[get_full_name $pin]: unread slew '$value' at [$scene name]"
                continue
            }
            if {$worst eq "" || $value > $worst} { set worst $value }
        }
    }
    if {$worst eq ""} { fail_item "[get_full_name $pin]: no slew at [$scene name]" }
    return $worst
}

out ""
out "Clock slew at every pin of the tree"
foreach mode {func shift} {
    set limits [clock_slew_limits $mode]
    foreach scene [sta::scenes] {
        if {[sta::scene_mode_name $scene] ne $mode} continue
        set scene_name [$scene name]
        foreach clock [array names network] {
            set limit ""
            if {[dict exists $limits $clock]} { set limit [dict get $limits $clock] }
            if {$limit eq "" && [dict exists $limits *]} { set limit [dict get $limits *] }
            set worst 0.0
            set worst_pin ""
            set over 0
            foreach pin $network($clock) {
                set slew [worst_slew $pin $scene]
                if {$slew eq ""} continue
                if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
                if {$limit ne "" && $slew > $limit} {
                    incr over
                    fail_item [format "%s %s %s: slew %.3f ns over the limit of %.3f ns" $mode $scene_name \
                        [get_full_name $pin] $slew $limit]
                }
            }
            set judged [expr {$limit eq "" ? "no clock-path limit in the $mode constraints" : [format "limit %.3f ns, %d over" $limit $over]}]
            out [format "  %-6s %-26s %-8s worst %.3f ns at %s, %s" $mode $scene_name $clock $worst $worst_pin $judged]
        }
    }
}

out ""
if {$failures} {
    out "clock report: $failures failures"
    close $channel
    exit 1
}
out "clock report: no failures"
close $channel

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
                if {$onward ni {"" NULL} && [sta::is_clock $output]} {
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
# the falling edge. Each pin is read once a clock, edge and corner, and the SRAM table reuses it.
set arrivals [dict create]
proc arrival {pin clock source_edge corner} {
    set key [list [get_full_name $pin] $clock $source_edge $corner]
    if {[dict exists $::arrivals $key]} { return [dict get $::arrivals $key] }
    set mark [expr {$source_edge eq "rise" ? "^" : "v"}]
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    set time ""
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
        set time [expr {[lindex $found 0] - $offset}]
        break
    }
    if {$time eq ""} {
        fail_item "[get_full_name $pin]: no single $source_edge arrival of $clock at $corner in: [string map {\n { | }} $text]"
    }
    dict set ::arrivals $key $time
    return $time
}

# A clock gate opens on a rising CLK, so it is timed from the source edge that brings one.
proc gate_source_edge {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    set edges {}
    foreach line [split $text \n] {
        set line [string trim $line]
        foreach {mark edge} {^ rise v fall} {
            if {![string match "($clock $mark)*" $line]} continue
            if {[lindex $line 2] eq "r" && [scan [lindex $line 3] %f:%f early late] == 2} { lappend edges $edge }
        }
    }
    if {[llength $edges] != 1} {
        fail_item "[get_full_name $pin]: no single edge of $clock brings a rising clock at $corner in: [string map {\n { | }} $text]"
        return ""
    }
    return [lindex $edges 0]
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

# SINKS
# Register and SRAM clock pins come from the timer with the source edge that clocks them. Macros are
# told apart by their LEF class, since the timer does not mark them. Clock gates are found on the walk.
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend block_masters [[$inst getMaster] getName] }
}
set block_masters [lsort -unique $block_masters]

proc is_gate_clock {pin} {
    set cell [get_cells -of_objects $pin]
    return [expr {[get_property $pin direction] eq "input" && [get_property $cell is_clock_gate]
        && [get_property [get_property $pin liberty_port] is_clock]}]
}

set clocks [lmap object [all_clocks] { get_name $object }]
set clocked [dict create]
foreach clock $clocks {
    set network($clock) [clock_network $clock]
    set sinks($clock) {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters ? "sram" : "register"}]
            lappend sinks($clock) [list $pin $kind $edge]
        }
    }

    set carriers($clock) [dict create]
    foreach pin [lrange $network($clock) 1 end] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        dict set carriers($clock) [get_full_name $cell] $cell
    }
    foreach pin [lrange $network($clock) 1 end] {
        if {![is_gate_clock $pin]} continue
        set edge [gate_source_edge $pin $clock $slow_corner]
        if {$edge ne ""} { lappend sinks($clock) [list $pin gate $edge] }
    }

    set names [dict create]
    foreach entry $sinks($clock) {
        set name [get_full_name [lindex $entry 0]]
        dict set names $name 1
        dict set clocked $name 1
    }
    foreach pin [lrange $network($clock) 1 end] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[dict exists $carriers($clock) [get_full_name $cell]] || [dict exists $names [get_full_name $pin]]} continue
        fail_item "[get_full_name $pin] ([get_property $cell ref_name]): $clock ends here, on no register, clock gate or SRAM clock pin"
    }
}

# A clock pin that no clock reaches drops out of every list above, so the design's own are checked.
set design_sinks [all_registers -edge_triggered -clock_pins]
foreach cell [get_cells -hierarchical -filter "is_clock_gate == true" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[is_gate_clock $pin]} { lappend design_sinks $pin }
    }
}
# Spare flip-flops have their clock pins tied low on purpose.
foreach pin $design_sinks {
    if {[dict exists $clocked [get_full_name $pin]]} continue
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} continue
    # An unconnected pin gives NULL rather than nothing.
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net in {"" NULL} ? "no net" : "net [get_full_name $net]"}]
    fail_item "[get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name], $net_name): no clock arrives at this sink"
}

# INSERTION AND SKEW
proc insertion_row {corner label entries} {
    if {![llength $entries]} { return [format "  %-18s %-16s %6d %9s %9s %9s %9s" $corner $label 0 - - - -] }
    set entries [lsort -real -index 0 $entries]
    lassign [lindex $entries 0] earliest first
    lassign [lindex $entries end] latest last
    set average [mean [lmap entry $entries { lindex $entry 0 }]]
    return [format "  %-18s %-16s %6d %9.3f %9.3f %9.3f %9.3f   %s / %s" $corner $label [llength $entries] \
        $earliest $average $latest [expr {$latest - $earliest}] $first $last]
}

set insertion_corners [list $slow_corner $typical_corner $fast_corner]
set skew_checks {}
set sink_kinds {register registers gate {clock gates} sram {SRAM clock pins}}
foreach clock $clocks {
    if {![llength $sinks($clock)]} {
        fail_item "$clock reaches no sink"
        continue
    }
    set count [dict create register 0 gate 0 sram 0]
    set falling 0
    foreach entry $sinks($clock) {
        lassign $entry pin kind edge
        dict incr count $kind
        if {$kind eq "register" && $edge eq "fall"} { incr falling }
    }
    out ""
    out [format "%s: %d registers (%d on the falling edge), %d clock gates, %d SRAM clock pins, %d pins in the tree" \
        $clock [dict get $count register] $falling [dict get $count gate] [dict get $count sram] [llength $network($clock)]]
    out [format "  %-18s %-16s %6s %9s %9s %9s %9s   %s" corner sinks count "min ns" "mean ns" "max ns" "skew ns" \
        "earliest / latest sink"]
    foreach corner $insertion_corners {
        set times [dict create register {} gate {} sram {}]
        foreach entry $sinks($clock) {
            lassign $entry pin kind edge
            set time [arrival $pin $clock $edge $corner]
            if {$time ne ""} { dict lappend times $kind [list $time [get_full_name $pin]] }
        }
        foreach {kind label} $sink_kinds {
            out [insertion_row $corner $label [dict get $times $kind]]
        }
        out [insertion_row $corner "all sinks" [concat {*}[dict values $times]]]
        set registers [lmap entry [dict get $times register] { lindex $entry 0 }]
        # The bars hold for the routed and extracted layout only.
        if {$parasitics eq "extracted" && [dict exists $clock_skew_bars $corner] && [llength $registers]} {
            set sorted [lsort -real $registers]
            set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
            lappend skew_checks [format "%s %s register skew %.3f ns, bar %.3f ns" $clock $corner $skew [dict get $clock_skew_bars $corner]]
            if {$skew > [dict get $clock_skew_bars $corner]} {
                fail_item [format "%s at %s: register skew %.3f ns over the bar of %.3f ns" $clock $corner $skew [dict get $clock_skew_bars $corner]]
            }
        }
    }
}
out ""
foreach line $skew_checks { out $line }

# STRIPS
# pix_clk registers grouped by the tap above them, with the number of tree cells between the tap and
# the register. Balance between strips is judged on these rows at slow and at fast.
source [file join $flow_dir clock_balance.tcl]
proc cells_below_root {iterm} {
    set count 0
    while 1 {
        set driver ""
        foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return -1 }
        set inst [$driver getInst]
        if {[string match clk_tap* [$inst getName]] || [string match clk_early_* [$inst getName]]} { return $count }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return -1
        }
        incr count
    }
}
if {[lsearch $clocks pix_clk] >= 0} {
    set strip_entries [dict create]
    foreach entry $sinks(pix_clk) {
        lassign $entry pin kind edge
        if {$kind ne "register"} continue
        set iterm [[ord::get_db_block] findITerm [string map {\\ {}} [get_full_name $pin]]]
        if {$iterm eq "NULL"} { set iterm [[ord::get_db_block] findITerm [get_full_name $pin]] }
        set root [expr {$iterm eq "NULL" ? "" : [strip_root $iterm]}]
        if {$root eq ""} { set root "no tap" }
        dict lappend strip_entries $root [list $pin $edge [expr {$iterm eq "NULL" ? -1 : [cells_below_root $iterm]}]]
    }
    out ""
    out "pix_clk registers by strip tap (cells: tree cells and gates between the tap and the register)"
    out [format "  %-18s %-16s %6s %9s %9s %9s %9s   %s" corner strip count "min ns" "mean ns" "max ns" "skew ns" \
        "cells min / mean / max"]
    foreach corner $insertion_corners {
        foreach root [lsort -dictionary [dict keys $strip_entries]] {
            set rows {}
            set depths {}
            foreach entry [dict get $strip_entries $root] {
                lassign $entry pin edge depth
                set time [arrival $pin pix_clk $edge $corner]
                if {$time ne ""} { lappend rows [list $time [get_full_name $pin]] }
                lappend depths $depth
            }
            if {![llength $rows]} continue
            set times [lsort -real [lmap row $rows { lindex $row 0 }]]
            set depths [lsort -integer $depths]
            out [format "  %-18s %-16s %6d %9.3f %9.3f %9.3f %9.3f   %d / %.1f / %d" $corner $root [llength $times] \
                [lindex $times 0] [mean $times] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
                [lindex $depths 0] [mean $depths] [lindex $depths end]]
        }
    }
}

# TREE CELLS
# Every buffer and inverter whose output carries the clock, the one ahead of the falling-edge
# registers included. Clock gates are listed apart, also where no clock leaves them.
out ""
out "Cells that carry each clock"
out [format "  %-8s %-24s %6s %12s" clock master count "area um2"]
foreach clock $clocks {
    set cells $carriers($clock)
    foreach entry $sinks($clock) {
        if {[lindex $entry 1] ne "gate"} continue
        set cell [get_cells -of_objects [lindex $entry 0]]
        dict set cells [get_full_name $cell] $cell
    }
    set groups [dict create tree {} gate {} other {}]
    dict for {name cell} $cells {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set group tree
        } elseif {[get_property $cell is_clock_gate]} {
            set group gate
        } else {
            set group other
        }
        set area [get_property $cell area]
        if {![string is double -strict $area]} {
            fail_item "$name: unread area '$area'"
            continue
        }
        set master [get_property $cell ref_name]
        set figures [expr {[dict exists $groups $group $master] ? [dict get $groups $group $master] : {0 0.0}}]
        dict set groups $group $master [list [expr {[lindex $figures 0] + 1}] [expr {[lindex $figures 1] + $area}]]
    }
    foreach {group label} {tree {buffers and inverters} gate {clock gates} other {other cells}} {
        set masters [dict get $groups $group]
        if {$group eq "other" && ![dict size $masters]} continue
        set total 0
        set total_area 0.0
        foreach master [lsort -dictionary [dict keys $masters]] {
            lassign [dict get $masters $master] number area
            out [format "  %-8s %-24s %6d %12.1f" $clock $master $number $area]
            incr total $number
            set total_area [expr {$total_area + $area}]
        }
        out [format "  %-8s %-24s %6d %12.1f" $clock $label $total $total_area]
    }
}

# SRAM CLOCKS
# Each macro's lead on the registers that capture its read data at its pins, and its worst read
# slack, at every corner. The lead stage sets the lead at slow.
out ""
out "SRAM clock pins against their capture registers (lead: capture less SRAM), read setup slack"
out [format "  %-56s %-18s %9s %9s %9s %9s" macro corner "SRAM ns" "capture" "lead" "read"]
set macros [lmap inst [sram_instances] { get_cells [$inst getName] }]
if {![llength $macros]} { fail_item "no SRAM in the design" }
foreach macro $macros {
    set clock_pin ""
    set capture {}
    set macro_read_pins {}
    foreach pin [get_pins -of_objects $macro] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} { set clock_pin $pin }
        if {[get_property $pin direction] ne "output"} continue
        lappend macro_read_pins $pin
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
    foreach corner $slew_corners {
        set macro_time [arrival $clock_pin $clock rise $corner]
        set times {}
        foreach pin [dict values $capture] {
            set time [arrival $pin $clock rise $corner]
            if {$time ne ""} { lappend times $time }
        }
        set paths [find_timing_paths -path_delay max -scene $corner -group_path_count 1 -from $macro_read_pins]
        if {$macro_time eq "" || ![llength $times] || ![llength $paths]} {
            fail_item "[get_full_name $macro]: no clock arrival or read path at $corner"
            continue
        }
        out [format "  %-56s %-18s %9.3f %9.3f %9.3f %9.3f" [get_full_name $macro] $corner $macro_time [mean $times] \
            [expr {[mean $times] - $macro_time}] [get_property [lindex $paths 0] slack]]
    }
}

# SRAM PATHS
# Worst slack of the paths out of the macros (read data) and into them (address, enables and write
# data), and of the half-cycle paths of the falling-edge registers, setup at slow and hold at fast,
# in functional mode. This is what clocking the macros ahead of their registers trades, and the
# half-cycle setup slack over the period is the duty-cycle error that the block can take.
# The timer gives one path for each path group, so the worst is taken over them.
proc worst_path_slack {side scene args} {
    set paths [find_timing_paths -path_delay $side -scene $scene -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

out ""
out "SRAM and half-cycle paths in func mode, worst slack in ns"
set read_pins {}
set write_pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [get_property $pin is_register_clock]} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[get_property $pin direction] eq "output"} {
            lappend read_pins $pin
        } elseif {$driver ne "" && ![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            lappend write_pins $pin
        }
    }
}
if {![llength $read_pins] || ![llength $write_pins]} { fail_item "no SRAM read or write pins found" }
set falling_data [all_registers -fall_clock pix_clk -edge_triggered -data_pins]
set falling_clocks [all_registers -fall_clock pix_clk -edge_triggered -clock_pins]
if {![llength $falling_data]} { fail_item "no falling-edge registers found" }
foreach {label side scene option pins} [list \
    "read data, setup"      max $slow_corner -from $read_pins \
    "read data, hold"       min $fast_corner -from $read_pins \
    "into the macro, setup" max $slow_corner -to $write_pins \
    "into the macro, hold"  min $fast_corner -to $write_pins \
    "into falling, hold"    min $fast_corner -to $falling_data \
    "out of falling, setup" max $slow_corner -from $falling_clocks] {
    set slack [worst_path_slack $side $scene $option $pins]
    if {$slack eq ""} {
        fail_item "SRAM paths: no $label path at $scene"
        continue
    }
    out [format "  %-24s %-18s %9.3f" $label $scene $slack]
    set half_slack($label) $slack
}

# DUTY CYCLE
# A path into a falling-edge register has the clock's high time, and a path out of one its low
# time. From the worst setup slacks at 50%, the block takes a high time from half the period less
# the first to half the period plus the second. The paths into them start at registers: scan_in
# reaches the chains' falling-edge heads only through the scan select, which functional mode holds.
set rising_clocks [all_registers -rise_clock pix_clk -edge_triggered -clock_pins]
set into_falling [worst_path_slack max $slow_corner -from $rising_clocks -to $falling_data]
if {$into_falling eq ""} {
    fail_item "SRAM paths: no path from a rising to a falling-edge register"
} else {
    out [format "  %-24s %-18s %9.3f" "into falling, setup" $slow_corner $into_falling]
    set period [get_property [get_clocks pix_clk] period]
    set low_bound [expr {0.5 * $period - $into_falling}]
    set high_bound [expr {0.5 * $period + $half_slack(out of falling, setup)}]
    out [format "  duty window at %.3f ns: high time %.3f to %.3f ns, %.1f%% to %.1f%%" $period $low_bound \
        $high_bound [expr {100.0 * $low_bound / $period}] [expr {100.0 * $high_bound / $period}]]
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
        foreach clock $clocks {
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

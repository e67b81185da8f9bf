namespace eval view_sdc {
    variable output {}
    variable pending {}
    variable objects {}
    variable periods {}
    variable insertion {}
    variable with_drivers 1
    variable dropped 0
    variable source_dir ""
    variable interpreter ""
}

# CLOCK INSERTION
# Mean early and late arrival of the clock's rising edge at its rising-edge registers in a scene,
# with macros and clock gates left out as the port budgets leave them out.
proc clock_insertion {clock scene} {
    set head "($clock ^) r "
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {$gate} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f min max] != 2} {
            flow_fail "no arrival of $clock at [get_full_name $pin] in $scene"
        }
        set early [expr {$early + $min - $rise}]
        set late [expr {$late + $max - $rise}]
        incr count
    }
    if {!$count} { flow_fail "$clock reaches no register in $scene" }
    return [list [expr {$early / $count}] [expr {$late / $count}]]
}

# WRITING
proc view_sdc::word {text} {
    variable objects
    if {[dict exists $objects $text] || [regexp {^[A-Za-z0-9_.:/+-]+$} $text]} { return $text }
    return "{$text}"
}

proc view_sdc::put {command args} {
    variable output
    variable pending
    lappend output {*}$pending
    set pending {}
    lappend output [join [concat $command [lmap item $args { word $item }]]]
}

proc view_sdc::object {command args} {
    variable objects
    set text "\[[join [concat $command [lmap item $args { word $item }]]]\]"
    dict set objects $text 1
    return $text
}

# STAND-INS
proc view_sdc::create_clock {args} {
    variable periods
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    dict set periods $name $period
    put create_clock {*}$args
}

proc view_sdc::set_driving_cell {args} {
    variable with_drivers
    if {$with_drivers} { put set_driving_cell {*}$args }
}

proc view_sdc::at_mean_arrival {clock} {
    return [list -clock $clock -mean_arrival $clock]
}

proc view_sdc::get_property {object property} {
    variable periods
    if {$property ne "period" || ![regexp {^\[get_clocks (\S+)\]$} $object -> name] || ![dict exists $periods $name]} {
        error "get_property $object $property is not known to the view writer"
    }
    return [dict get $periods $name]
}

# An input arrives the insertion after the clock edge at the block's pin, and an output must be
# valid the insertion later than its budget says. The late insertion goes where it is pessimistic
# (input -max, output -min), the early one elsewhere, as the timer reads the reference register.
proc view_sdc::port_delay {direction args} {
    variable insertion
    set options {}
    set sides {}
    set clock ""
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set item [lindex $args $index]
        switch -- $item {
            -max - -min { lappend sides $item }
            -clock { set clock [lindex $args [incr index]]; lappend options -clock $clock }
            -mean_arrival { set mean_clock [lindex $args [incr index]] }
            -reference_pin { error "a reference pin names a register, which the views don't have" }
            -rise - -fall - -clock_fall - -add_delay - -network_latency_included - -source_latency_included {
                lappend options $item
            }
            default { lappend values $item }
        }
    }
    if {[llength $values] != 2} { error "set_${direction}_delay needs a delay and objects: $args" }
    lassign $values delay ports
    if {![info exists mean_clock]} {
        put set_${direction}_delay {*}$args
        return
    }
    if {![dict exists $insertion $mean_clock]} { error "no insertion measured for $mean_clock" }
    lassign [dict get $insertion $mean_clock] early late
    if {![llength $sides]} { set sides {-max -min} }
    foreach side $sides {
        if {$direction eq "input"} {
            set shift [expr {$side eq "-max" ? $late : $early}]
        } else {
            set shift [expr {$side eq "-max" ? -$early : -$late}]
        }
        put set_${direction}_delay {*}$options $side [format %.3f [expr {$delay + $shift}]] $ports
    }
}

# Files of the constraints folder are written in place. Others (the sign-off helper) are left out
# together with the comment above them.
proc view_sdc::source_file {path} {
    variable source_dir
    variable dropped
    if {[file normalize [file dirname $path]] ne $source_dir} {
        set dropped 1
        return
    }
    put_pending
    translate $path
    set dropped 0
}

proc view_sdc::put_pending {} {
    variable output
    variable pending
    lappend output {*}$pending
    set pending {}
}

# READING
# Comment and blank lines wait for the next command that writes something, so a comment stays with
# its command and a comment above a variable goes with the command that uses it.
proc view_sdc::translate {path} {
    variable interpreter
    variable pending
    variable dropped
    set channel [open [need_file $path]]
    set lines [split [read $channel] \n]
    close $channel
    interp eval $interpreter [list info script $path]
    set command ""
    set number 0
    foreach line $lines {
        incr number
        if {$command eq "" && ([regexp {^\s*#} $line] || [string trim $line] eq "")} {
            lappend pending $line
            continue
        }
        append command $line \n
        if {![info complete $command]} continue
        set dropped 0
        if {[catch {interp eval $interpreter $command} message]} {
            flow_fail "$path line $number: $message"
        }
        interp eval $interpreter [list info script $path]
        if {$dropped} {
            set blanks {}
            foreach item $pending { if {[string trim $item] eq ""} { lappend blanks $item } }
            set pending $blanks
        }
        set command ""
    }
    if {$command ne ""} { flow_fail "$path ends inside a command" }
}

# The project's SDC sources the sign-off helper and counts port delays from a register's clock pin,
# neither of which exists at the chip level. The mode's file is therefore run through stand-ins for
# the SDC commands, which write each command out again with plain numbers. Without drivers the file
# serves the session that writes the timing view, which must not count them.
proc write_view_sdc {sdc_file out_file insertion_by_clock header {with_drivers 1}} {
    set view_sdc::output [lmap line $header { expr {$line eq "" ? "" : "# $line"} }]
    set view_sdc::pending {}
    set view_sdc::objects {}
    set view_sdc::periods {}
    set view_sdc::insertion $insertion_by_clock
    set view_sdc::with_drivers $with_drivers
    set view_sdc::source_dir [file normalize [file dirname $sdc_file]]

    set view_sdc::interpreter [interp create]
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
                     all_clocks all_registers current_design} {
        interp alias $view_sdc::interpreter $command {} view_sdc::object $command
    }
    foreach command {set_case_analysis set_clock_uncertainty set_timing_derate set_load set_max_fanout
                     set_max_transition set_max_capacitance set_input_transition set_max_delay
                     set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
                     create_generated_clock set_clock_latency set_propagated_clock group_path} {
        interp alias $view_sdc::interpreter $command {} view_sdc::put $command
    }
    foreach command {create_clock set_driving_cell at_mean_arrival get_property} {
        interp alias $view_sdc::interpreter $command {} view_sdc::$command
    }
    interp alias $view_sdc::interpreter set_input_delay {} view_sdc::port_delay input
    interp alias $view_sdc::interpreter set_output_delay {} view_sdc::port_delay output
    interp alias $view_sdc::interpreter source {} view_sdc::source_file

    view_sdc::translate $sdc_file
    view_sdc::put_pending
    interp delete $view_sdc::interpreter

    # The block's own tree is in the timing view's arcs and in the SPEF.
    lappend view_sdc::output "" "# CLOCK TREE" "set_propagated_clock \[all_clocks\]"

    # One blank line between sections, none at the end.
    set lines {}
    foreach line $view_sdc::output {
        if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} continue
        lappend lines $line
    }
    while {[llength $lines] && [lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
    set channel [open $out_file w]
    puts $channel [join $lines \n]
    close $channel
}

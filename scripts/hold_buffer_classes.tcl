source [file join [file dirname [info script]] .. flow common.tcl]

proc fail_now {message} {
    puts "FAIL $message"
    exit 1
}

# The shared procedures stop on a missing input with an ERROR line of their own. In this report
# such a stop prints a FAIL line as well.
proc flow_fail {message} {
    fail_now $message
}

set failures 0
proc fail_item {message} {
    puts "FAIL $message"
    incr ::failures
}

set stage [setting STAGE ""]
if {$stage eq ""} { fail_now "STAGE names no stage database" }

# DESIGN AND TIMING
set reports [file join $layout_dir reports]
set spef_base [file join $reports hold_classes_$stage]
if {[catch {
    open_stage $stage
    file mkdir $reports
    read_libraries $timing_corners
    read_mode_constraints
    read_corner_parasitics $spef_base
} message]} {
    fail_now "cannot read $stage of $layout_dir: $message"
}
# The extraction is held in the session, so its files are not kept.
foreach file [glob -nocomplain $spef_base.spef ${spef_base}_*.spef] { file delete $file }

# Every driver with loads must have its extracted wires. A cell output left open has none. The
# check reads the first scene, and the other corners' files come from the same extraction.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail_now "unread parasitics report: [string map {\n { | }} $text]"
}
if {$partial} { fail_item "$partial drivers with partly extracted nets" }
set listing 0
foreach line [split $text \n] {
    if {[string match Found* $line]} {
        set listing [regexp {^Found \d+ unannotated} $line]
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        fail_item "unannotated driver $name is not in the netlist"
        continue
    }
    set net [$pin net]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net]]} {
        fail_item "net of $name has loads and no extracted wires"
    }
}

# SCENES AND CLOCK EDGES
set corner_scenes [dict create]
foreach corner $timing_corners {
    foreach scene [sta::scenes] {
        if {[string match *$corner [$scene name]]} { dict lappend corner_scenes $corner [$scene name] }
    }
    if {![dict exists $corner_scenes $corner]} { fail_now "no scene times $corner" }
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
set modes [lsort -unique [lmap scene [sta::scenes] { sta::scene_mode_name $scene }]]
set edge_times [dict create]
foreach mode $modes {
    set_mode $mode
    foreach clock $clocks {
        set object [sta::find_clock $clock]
        if {$object eq "" || $object eq "NULL"} { fail_now "no clock $clock in mode $mode" }
        dict set edge_times $mode $clock ^ [$object time rise]
        dict set edge_times $mode $clock v [$object time fall]
    }
}
set_mode func

# Port delays count from a reference clock pin, which write_sdc gives back.
set port_references [dict create]   ;# mode port clock: reference pin
foreach mode $modes {
    set file [file join $reports hold_classes_${stage}_$mode.sdc]
    write_sdc -mode $mode -digits 6 $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    foreach line [split $text \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
            fail_now "unread port delay in the $mode constraints: $line"
        }
        if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]} $line -> reference port]} continue
        dict set port_references $mode $port $clock $reference
    }
}

# HOLD BUFFERS
set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend hold_buffers $inst
    }
}
if {![llength $hold_buffers]} { fail_now "no hold buffer (hold*, sg13g2_buf_*) in $stage" }

# CLOCK BRANCHES
# Each clock is walked from its port through the clock path cells of the settings. A cell with an
# input besides the clock one is a gate. Where the walk stops, the pin is named with its branch.
proc clock_cell_rule {inst pin} {
    set master [[$inst getMaster] getName]
    foreach {pattern rule} $::clock_path_cells {
        if {[string match $pattern $master] && [lindex $rule 0] eq $pin} { return $rule }
    }
    return ""
}

proc branch_name {clock parts} {
    if {![llength $parts]} { return "$clock tree" }
    return "$clock [join $parts {, }]"
}

set clock_pins [dict create]         ;# instance: clock pin, clock, branch
foreach clock $clocks {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} { fail_now "$clock has [llength $sources] sources, not one port" }
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail_now "no net on the port of $clock" }
    set nets [list [list [$port getNet] {}]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net parts
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            set rule [clock_cell_rule $inst $pin]
            set gate 0
            if {$rule ne ""} {
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [[$other getMTerm] getName] ne $pin} { set gate 1 }
                }
            }
            if {$rule eq "" || $gate} {
                dict set clock_pins [plain_name $inst] [list $pin $clock [branch_name $clock $parts]]
            }
            if {$rule eq ""} continue
            set onward $parts
            if {$gate} { lappend onward "gate [plain_name $inst]" }
            if {[lindex $rule 1]} { lappend onward "inverter [plain_name $inst]" }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $onward] }
            }
        }
    }
}

# ENDPOINTS
# A register, clock gate or macro ends the walk from a hold buffer, and so does an output port.
# Everything else is passed, and a cell other than a buffer or inverter marks the way as logic.
set sequential [dict create]
foreach name [dict keys $clock_pins] { dict set sequential $name 1 }
# Spare flip-flops have their clock pins tied low on purpose.
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match spare_* $name]} continue
    if {![dict exists $clock_pins $name]} { fail_item "register $name is reached by no clock" }
    dict set sequential $name 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set sequential [plain_name $inst] 1 }
}

proc endpoint_class {load} {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[[$inst getMaster] isBlock]} { return [list "SRAM input" $pin] }
    if {$pin in {SCD SCE}} { return [list "scan shift" $pin] }
    set name [plain_name $inst]
    if {![dict exists $::clock_pins $name]} { return "" }
    return [list "[lindex [dict get $::clock_pins $name] 1] functional" $pin]
}

proc buffer_endpoints {buffer} {
    set found [dict create]
    set nets {}
    foreach term [$buffer getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [list [$term getNet] 0] }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net logic
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] in {OUTPUT INOUT}} { dict set found [$port getName] [list "output port" port $logic] }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set name [plain_name $inst]
            if {[dict exists $::sequential $name]} {
                set class [endpoint_class $load]
                if {$class eq ""} {
                    fail_item "$name/[[$load getMTerm] getName]: register without a clock"
                    continue
                }
                dict set found $name/[[$load getMTerm] getName] [concat $class $logic]
                continue
            }
            set onward [expr {$logic || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $onward] }
            }
        }
    }
    return $found
}

# A buffer that serves several classes is put in a shared class named by them all.
set class_order [concat [lmap clock $clocks { format "%s functional" $clock }] {"scan shift" "SRAM input" "output port"}]
set endpoints [dict create]         ;# endpoint: class, pin, through logic
set buffer_class [dict create]      ;# buffer: class, area, through logic
set buffer_endpoints [dict create]
set hold_outputs {}
foreach buffer $hold_buffers {
    set name [plain_name $buffer]
    foreach term [$buffer getITerms] {
        if {![$term isOutputSignal]} continue
        set pin [sta::find_pin $name/[[$term getMTerm] getName]]
        if {$pin eq "" || $pin eq "NULL"} { fail_now "timer has no output pin of $name" }
        lappend hold_outputs $pin
    }
    set found [buffer_endpoints $buffer]
    if {![dict size $found]} {
        fail_item "$name serves no register, macro or output port"
        continue
    }
    set served [lsort -unique [lmap {endpoint entry} $found { lindex $entry 0 }]]
    set class [lindex $served 0]
    if {[llength $served] > 1} {
        set class "shared: [join [lsort $served] { + }]"
        if {$class ni $class_order} { lappend class_order $class }
    }
    set logic [tcl::mathfunc::max 0 {*}[lmap {endpoint entry} $found { lindex $entry 2 }]]
    set master [$buffer getMaster]
    dict set buffer_class $name [list $class [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}] $logic]
    dict set buffer_endpoints $name [dict keys $found]
    dict for {endpoint entry} $found { dict set endpoints $endpoint $entry }
}

# HOLD PATHS
# Each endpoint keeps, at each corner, its worst hold path through a hold buffer over both modes.
# The timer frees its path ends at the next search, so each is read into a record at once.
proc ns {seconds} {
    return [format %.4f [sta::time_sta_ui $seconds]]
}

# Early (min) or late (max) arrival at a clock pin of the given clock edge at one scene, the edge
# time taken off.
proc clock_latency {pin scene side clock mark mode} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_scene tag_clock tag_mark] &&
                    $tag_scene eq $scene && $tag_clock eq $clock && $tag_mark eq $mark} {
                    lappend found [$path arrival]
                }
            }
            $paths finish
        }
    }
    if {![llength $found]} { return "" }
    return [expr {[tcl::mathfunc::$side {*}$found] - [dict get $::edge_times $mode $clock $mark]}]
}

# Clock pin of the register or macro that owns a data pin.
proc owner_clock_pin {pin} {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $::clock_pins $inst]} { return "" }
    return [sta::find_pin $inst/[lindex [dict get $::clock_pins $inst] 0]]
}

# Branch, early and late arrival at a register or macro clock pin.
proc clock_pin_timing {pin scene clock mark mode} {
    if {$pin eq "" || $pin eq "NULL"} { return "" }
    set inst [get_full_name [$pin instance]]
    if {![dict exists $::clock_pins $inst]} { return "" }
    set early [clock_latency $pin $scene min $clock $mark $mode]
    set late [clock_latency $pin $scene max $clock $mark $mode]
    if {$early eq "" || $late eq ""} { return "" }
    return [list [lindex [dict get $::clock_pins $inst] 2] $early $late]
}

# A port is clocked at its reference pin where it has one, and at the ideal edge where not.
proc path_record {end scene mode} {
    set endpoint [get_full_name [$end pin]]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$end path] tag] -> clock mark]} {
        fail_item "$endpoint at $scene: unread path tag [[$end path] tag]"
        return ""
    }
    set start [$end startpoint]
    set prefix ""
    if {[$start is_top_level_port]} {
        set port [get_full_name $start]
        set prefix "input port, reference on "
        set clock_pin ""
        if {[dict exists $::port_references $mode $port $clock]} {
            set clock_pin [sta::find_pin [dict get $::port_references $mode $port $clock]]
        } else {
            set launch_pin $port
            set launch_branch "input port"
            set launch [expr {[[[$end path] start_path] arrival] - [dict get $::edge_times $mode $clock $mark]}]
            set launch_late $launch
        }
    } else {
        set clock_pin [owner_clock_pin $start]
        if {$clock_pin eq ""} {
            fail_item "$endpoint at $scene: startpoint [get_full_name $start] has no clock pin"
            return ""
        }
    }
    if {$clock_pin ne ""} {
        set timing [clock_pin_timing $clock_pin $scene $clock $mark $mode]
        if {$timing eq ""} {
            fail_item "$endpoint at $scene: no $clock arrival at the launch clock pin of [get_full_name $start]"
            return ""
        }
        lassign $timing branch launch launch_late
        set launch_pin [get_full_name $clock_pin]
        set launch_branch $prefix$branch
    }

    set target [$end target_clk_path]
    if {$target eq "" || $target eq "NULL" ||
        ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$target tag] -> target_clock target_mark]} {
        fail_item "$endpoint at $scene: no capture clock path"
        return ""
    }
    set capture [$end target_clk_delay]
    set prefix ""
    if {[$end is_output_delay]} {
        set prefix "output port, reference on "
        set clock_pin [$target pin]
        if {[$clock_pin is_top_level_port]} {
            set clock_pin ""
            set capture_branch "output port"
            set capture_early $capture
        }
    } else {
        set clock_pin [owner_clock_pin [$end pin]]
        if {$clock_pin eq ""} {
            fail_item "$endpoint at $scene: no clock pin"
            return ""
        }
    }
    if {$clock_pin ne ""} {
        set timing [clock_pin_timing $clock_pin $scene $target_clock $target_mark $mode]
        if {$timing eq ""} {
            fail_item "$endpoint at $scene: no $target_clock arrival at [get_full_name $clock_pin]"
            return ""
        }
        lassign $timing branch capture_early
        set capture_branch $prefix$branch
    }
    set nominal [expr {($capture_early + $capture - $launch - $launch_late) / 2.0}]
    return [dict create slack [ns [$end slack]] mode $mode startpoint [get_full_name $start] launch_pin $launch_pin launch_branch $launch_branch \
        launch [ns $launch] capture_branch $capture_branch capture [ns $capture] \
        difference [ns [expr {$capture - $launch}]] crpr [ns [$end crpr]] nominal [ns $nominal]]
}

set records [dict create]            ;# corner endpoint: record
set stray 0
foreach corner $timing_corners {
    foreach scene [dict get $corner_scenes $corner] {
        set mode [sta::scene_mode_name [sta::find_scene $scene]]
        if {[catch {find_timing_paths -through $hold_outputs -path_delay min -scenes $scene \
                -endpoint_path_count 1 -group_path_count [expr {2 * [dict size $endpoints]}]} ends]} {
            fail_now "no hold paths at $scene: $ends"
        }
        foreach end $ends {
            set endpoint [get_full_name [$end pin]]
            if {![dict exists $endpoints $endpoint]} {
                incr stray
                continue
            }
            set slack [ns [$end slack]]
            if {[dict exists $records $corner $endpoint] && [dict get $records $corner $endpoint slack] <= $slack} continue
            set record [path_record $end $scene $mode]
            if {$record ne ""} { dict set records $corner $endpoint $record }
        }
    }
}
if {$stray} { fail_item "$stray hold paths through hold buffers end where the walk from the buffers does not" }

# REPORT
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} { return "" }
    if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc figure {value} {
    if {$value eq ""} { return "-" }
    return [format %.3f $value]
}

set channel [open [file join $reports hold_classes_$stage.rpt] w]
proc out {text} {
    puts $text
    puts $::channel $text
}

# BUFFERS BY CLASS
out "Hold buffers of $stage by endpoint class, extracted parasitics"
out ""
set total_area [tcl::mathop::+ {*}[lmap {name entry} $buffer_class { lindex $entry 1 }]]
set members [dict create]            ;# class: endpoints behind its buffers
out [format "  %-46s %8s %10s %7s %10s %10s" class buffers "area um2" share "via logic" endpoints]
foreach class $class_order {
    set count 0
    set area 0.0
    set logic 0
    set served [dict create]
    dict for {name entry} $buffer_class {
        if {[lindex $entry 0] ne $class} continue
        incr count
        set area [expr {$area + [lindex $entry 1]}]
        incr logic [lindex $entry 2]
        foreach endpoint [dict get $buffer_endpoints $name] { dict set served $endpoint 1 }
    }
    dict set members $class [dict keys $served]
    out [format "  %-46s %8d %10.1f %6.1f%% %10d %10d" $class $count $area [expr {100.0 * $area / $total_area}] \
        $logic [dict size $served]]
}
out [format "  %-46s %8d %10.1f %6.1f%% %10s %10d" total [dict size $buffer_class] $total_area 100.0 "" \
    [dict size $endpoints]]
out "An endpoint behind buffers of two classes is counted in both. Via logic counts the buffers"
out "whose way to an endpoint passes a cell other than a buffer or inverter."
set references [dict create]
dict for {mode ports} $port_references {
    dict for {port entries} $ports {
        dict for {clock reference} $entries { dict set references "$clock $reference" $mode 1 }
    }
}
dict for {reference modes_used} $references {
    out "Port delays of [lindex $reference 0] count from [lindex $reference 1] ([join [dict keys $modes_used] {, }])."
}

# CAUSES
out ""
out "Worst hold path through a hold buffer at each endpoint behind the class's buffers, over both"
out "modes (func where they tie). Clock arrivals are the timer's (launch early, capture late, derated)"
out "from the clock edge, at the register or macro clock pin, or at the reference pin of a port delay."
out "The difference is capture minus launch before the reconvergence credit (crpr). Nominal is the"
out "same difference between the means of early and late arrival. A buffer counts with the branch"
out "pair of its worst endpoint."
set detail [open [file join $reports hold_classes_${stage}_endpoints.txt] w]
set fields {mode slack startpoint launch_pin launch_branch launch capture_branch capture difference crpr nominal}
puts $detail [join [concat corner class endpoint $fields] \t]
foreach class $class_order {
    set group [dict get $members $class]
    if {![llength $group]} continue
    set buffers [lmap {name entry} $buffer_class { if {[lindex $entry 0] ne $class} continue; set name }]
    set pins [dict create]
    foreach endpoint $group { dict incr pins [lindex [dict get $endpoints $endpoint] 1] }
    out ""
    out "$class: [llength $buffers] buffers, [llength $group] endpoints\
        ([join [lmap {pin count} $pins { format "%s %d" $pin $count }] {, }])"
    out [format "  %-16s %6s %6s %8s %8s %8s %8s %8s %8s" corner timed shift worst median "diff med" "diff max" \
        nominal "crpr med"]
    set pair_tables {}
    foreach corner $timing_corners {
        set timed {}
        set untimed {}
        foreach endpoint $group {
            if {[dict exists $records $corner $endpoint]} {
                lappend timed [dict get $records $corner $endpoint]
                puts $detail [join [concat $corner [list $class] [list $endpoint] \
                    [lmap key $fields { dict get $records $corner $endpoint $key }]] \t]
            } else {
                lappend untimed $endpoint
            }
        }
        if {![llength $timed]} {
            fail_item "$class: no endpoint has a hold path through a hold buffer at $corner"
            continue
        }
        set shift [llength [lsearch -all -exact [lmap record $timed { dict get $record mode }] shift]]
        set slacks [lmap record $timed { dict get $record slack }]
        set differences [lmap record $timed { dict get $record difference }]
        set nominals [lmap record $timed { dict get $record nominal }]
        out [format "  %-16s %6d %6d %8s %8s %8s %8s %8s %8s" $corner [llength $timed] $shift \
            [figure [tcl::mathfunc::min {*}$slacks]] [figure [median $slacks]] [figure [median $differences]] \
            [figure [tcl::mathfunc::max {*}$differences]] [figure [median $nominals]] \
            [figure [median [lmap record $timed { dict get $record crpr }]]]]
        if {[llength $untimed]} {
            out "  $corner: no hold path through a hold buffer at [llength $untimed] endpoints,\
                [join [lrange $untimed 0 4] {, }][expr {[llength $untimed] > 5 ? ", ..." : ""}]"
        }

        set pairs [dict create]
        foreach record $timed {
            dict lappend pairs [list [dict get $record launch_branch] [dict get $record capture_branch]] $record
        }
        set buffer_pairs [dict create]
        foreach name $buffers {
            set worst ""
            foreach endpoint [dict get $buffer_endpoints $name] {
                if {![dict exists $records $corner $endpoint]} continue
                set record [dict get $records $corner $endpoint]
                if {$worst eq "" || [dict get $record slack] < [dict get $worst slack]} { set worst $record }
            }
            if {$worst ne ""} { dict incr buffer_pairs [list [dict get $worst launch_branch] [dict get $worst capture_branch]] }
        }
        set ranked [lsort -integer -decreasing -index 1 [lmap {pair list} $pairs { list $pair [llength $list] }]]
        set rows {}
        foreach entry [lrange $ranked 0 9] {
            lassign $entry pair count
            set list [dict get $pairs $pair]
            set differences [lmap record $list { dict get $record difference }]
            set nominals [lmap record $list { dict get $record nominal }]
            set buffer_count [expr {[dict exists $buffer_pairs $pair] ? [dict get $buffer_pairs $pair] : 0}]
            lappend rows [format "    %9d %7d %8s %8s %8s %8s %8s %8s   %s -> %s" $count $buffer_count \
                [figure [median [lmap record $list { dict get $record launch }]]] \
                [figure [median [lmap record $list { dict get $record capture }]]] \
                [figure [median $differences]] [figure [tcl::mathfunc::max {*}$differences]] [figure [median $nominals]] \
                [figure [tcl::mathfunc::min {*}[lmap record $list { dict get $record slack }]]] {*}$pair]
        }
        lappend pair_tables [list $corner [dict size $pairs] $rows]
    }
    foreach table $pair_tables {
        lassign $table corner count rows
        out "  $corner, [llength $rows] most common of $count branch pairs (medians but worst and diff max)"
        out [format "    %9s %7s %8s %8s %8s %8s %8s %8s   %s" endpoints buffers launch capture "diff med" "diff max" \
            nominal worst "launch -> capture branch"]
        foreach row $rows { out $row }
    }
}
close $detail

out ""
if {$failures} {
    out "hold buffer classes: $failures failures"
    close $channel
    exit 1
}
out "hold buffer classes: no failures"
close $channel
report_stage_use hold_buffer_classes

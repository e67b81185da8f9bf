source [file join [file dirname [info script]] .. flow common.tcl]

set stage [setting STAGE ""]
if {$stage eq ""} { flow_fail "STAGE names no stage database" }
set parasitics [setting PARASITICS placement]
set failures 0

# DESIGN AND TIMING
# Before the tree the clocks are ideal, and the functional constraints alone are read.
open_stage $stage
set reports [file join $layout_dir reports]
file mkdir $reports
set tree_built [expr {[llength [get_cells -quiet clk_tap]] > 0}]
if {$tree_built} {
    read_libraries [list $slow_corner]
    read_mode_constraints
} else {
    read_libraries
    read_timing_constraints
}
switch -- $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { read_corner_parasitics [file join $reports path_classes_$stage] }
    default { flow_fail "PARASITICS is $parasitics, not placement, global_routing or extracted" }
}
set scene_option [expr {$tree_built ? [list -scene $slow_corner] : {}}]

# PATH CLASSES
set read_pins {}
set write_pins {}
foreach inst [sram_instances] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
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
set falling_data [get_pins [all_registers -fall_clock pix_clk -edge_triggered -data_pins] -filter "lib_pin_name != RESET_B"]
set rising_clocks [all_registers -rise_clock pix_clk -edge_triggered -clock_pins]
set falling_clocks [all_registers -fall_clock pix_clk -edge_triggered -clock_pins]
set reset_pins [get_pins -quiet -of_objects [all_registers -clock pix_clk -edge_triggered] -filter "lib_pin_name == RESET_B"]

proc register_data_pins {pattern} {
    return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "lib_pin_name == D"]
}

set classes [list \
    "SRAM read"                 [list -from $read_pins] \
    "falling-edge hop to SRAM"  [list -to $write_pins] \
    "rising to falling"         [list -from $rising_clocks -to $falling_data] \
    "falling to rising"         [list -from $falling_clocks] \
    "engine loop (stage 4)"     [list -to [register_data_pins u_engine_*.u_palette_history.*]] \
    "packer shifters"           [list -to [register_data_pins u_packer_*]] \
    "merger and CRC"            [list -to [register_data_pins u_merger.*]] \
    "in_ ports"                 [list -from [get_ports in_*]] \
    "out_ ports"                [list -to [get_ports out_*]] \
    "reset recovery"            [list -to $reset_pins] \
    "any path, from ports"      [list -from [all_inputs]] \
    "any path, from registers"  [list -from [all_registers -clock_pins]] \
]
# Half-cycle classes start at registers: in functional mode scan_in reaches the falling-edge heads
# of the chains only through the scan select, which scan_en holds on the functional input.
set report_file [file join $reports path_classes_$stage.rpt]
set channel [open $report_file w]
puts "Path classes at $stage, setup at $slow_corner, pix_clk [get_property [get_clocks pix_clk] period] ns"
puts [format "  %-28s %8s  %s" class slack "start point -> end point"]
foreach {label selection} $classes {
    foreach {option pins} $selection {
        if {![llength $pins]} {
            puts "FAIL no pins for the class $label"
            incr failures
        }
    }
    set paths [find_timing_paths -path_delay max {*}$scene_option -group_path_count 1 {*}$selection]
    if {![llength $paths]} {
        puts "FAIL no path for the class $label"
        incr failures
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    puts [format "  %-28s %8.3f  %s -> %s" $label [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    puts $channel "CLASS $label"
    with_output_to_variable text [list report_checks -path_delay max {*}$scene_option \
        -group_path_count 1 {*}$selection -fields {slew cap fanout} -digits 3]
    puts $channel $text
}
close $channel
puts "paths: $report_file"
if {$failures} { exit 1 }

# Writes a module that holds the timing view's cell as its one instance, with the same ports, so
# that an SDC written for the block finds its ports at the top.
proc write_view_wrapper {cell_name module_name path} {
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins */$cell_name/*] {
        set name [get_name $pin]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
            dict set directions $bus [get_property $pin direction]
        } elseif {![dict exists $directions $name]} {
            dict set directions $name [get_property $pin direction]
        }
    }
    if {![dict size $directions]} { error "no library cell $cell_name" }

    set names [lsort [dict keys $directions]]
    set channel [open $path w]
    puts $channel "module $module_name ([join $names {, }]);"
    foreach name $names {
        set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
        puts $channel "  [dict get $directions $name] $range$name;"
    }
    puts $channel "  $cell_name u_block ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $channel "endmodule"
    close $channel
}

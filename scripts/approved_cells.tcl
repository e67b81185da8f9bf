#!/usr/bin/env tclsh

set kit_lib_dir [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set out_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/kit"}]

# Cells that stay in every Liberty view but are kept away from synthesis and repair.
set dont_use_only {
    sg13g2_ebufn_*  "tri-state driver; the design has no tri-state net"
    sg13g2_einvn_*  "tri-state driver; the design has no tri-state net"
    sg13g2_lgcp_1   "clock gate without a test enable; every gate must take scan_en"
}

proc fail {message} {
    puts stderr "approved_cells: $message"
    exit 1
}

# LIBERTY READER
# Returns {header cells trailer}: cells is a dict of name -> {lines info}, where info holds
# the cell attributes, its own pins and its ff, latch and statetable groups.
proc read_liberty {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel

    set header {}
    set trailer {}
    set cells [dict create]
    set stack {}
    set in_comment 0
    set cell ""
    set number 0
    foreach line [split $text \n] {
        incr number
        set code $line
        if {$in_comment} {
            set end [string first "*/" $code]
            if {$end < 0} {
                if {$cell ne ""} { lappend cell_lines $line } elseif {[dict size $cells]} { lappend trailer $line } else { lappend header $line }
                continue
            }
            set code [string range $code [expr {$end + 2}] end]
            set in_comment 0
        }
        regsub -all {/\*.*?\*/} $code "" code
        if {[set start [string first "/*" $code]] >= 0} {
            set code [string range $code 0 [expr {$start - 1}]]
            set in_comment 1
        }
        regsub -all {"[^"]*"} $code {""} bare

        set opens [regexp -all {\{} $bare]
        set closes [regexp -all {\}} $bare]
        if {$opens > 1 || $closes > 1 || ($opens && $closes)} {
            fail "$path:$number: more than one brace on a line is not handled"
        }

        if {$opens} {
            if {![regexp {^\s*(\w+)\s*\((.*)\)\s*\{\s*$} $code -> group name]} {
                fail "$path:$number: unparsed group header: $line"
            }
            if {[llength $stack] == 1 && $group eq "cell"} {
                set cell $name
                set cell_lines {}
                set info [dict create attributes {} pins {} sequential {}]
            }
            set name [string trim $name " \""]
            lappend stack [list $group $name]
        }

        if {$cell ne ""} {
            lappend cell_lines $line
            set path_here [lmap level $stack { lindex $level 0 }]
            if {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;\s*$} $code -> key value]} {
                set value [string trim $value {"}]
                switch -- [join [lrange $path_here 1 end] /] {
                    cell { dict set info attributes $key $value }
                    cell/pin - cell/bus {
                        dict set info pins [lindex $stack end 1] $key $value
                    }
                    cell/ff - cell/latch {
                        dict set info sequential [lindex $stack end 0] $key $value
                    }
                }
            }
            if {$opens && [join [lrange $path_here 1 end] /] eq "cell/statetable"} {
                dict set info sequential statetable {}
            }
        } elseif {[dict size $cells]} {
            lappend trailer $line
        } else {
            lappend header $line
        }

        if {$closes} {
            if {![llength $stack]} { fail "$path:$number: unbalanced brace" }
            set stack [lrange $stack 0 end-1]
            if {$cell ne "" && [llength $stack] == 1} {
                dict set cells $cell [list $cell_lines $info]
                set cell ""
            }
        }
    }
    if {[llength $stack] || $in_comment} { fail "$path: file ends inside a group or comment" }
    if {![dict size $cells]} { fail "$path: no cells found" }
    return [list $header $cells $trailer]
}

proc inputs_of {info} {
    set names {}
    dict for {pin attributes} [dict get $info pins] {
        if {[dict exists $attributes direction] && [dict get $attributes direction] eq "input"} { lappend names $pin }
    }
    return $names
}

# Pins with their direction, function and enable, plus the storage groups: cells with the
# same signature compute the same thing.
proc signature {info} {
    set parts {}
    foreach pin [lsort [dict keys [dict get $info pins]]] {
        set attributes [dict get $info pins $pin]
        set entry [list $pin]
        foreach key {direction function three_state state_function} {
            if {[dict exists $attributes $key]} { lappend entry $key [dict get $attributes $key] }
        }
        lappend parts $entry
    }
    lappend parts [dict get $info sequential]
    if {[dict exists $info attributes clock_gating_integrated_cell]} {
        lappend parts [dict get $info attributes clock_gating_integrated_cell]
    }
    return $parts
}

# READ THE KIT
foreach corner $corners {
    set path [file join $kit_lib_dir sg13g2_stdcell_$corner.lib]
    set liberty($corner) [read_liberty $path]
    puts "read $path: [dict size [lindex $liberty($corner) 1]] cells"
}
set reference [lindex $corners 0]
set cells [lindex $liberty($reference) 1]
foreach corner $corners {
    if {[lsort [dict keys [lindex $liberty($corner) 1]]] ne [lsort [dict keys $cells]]} {
        fail "the cell lists of $reference and $corner differ"
    }
}

# CLASSIFY
set removed [dict create]
set kept_reason [dict create]
set families [dict create]

dict for {name entry} $cells {
    set info [lindex $entry 1]
    set attributes [dict get $info attributes]
    set sequential [dict get $info sequential]
    set footprint [expr {[dict exists $attributes cell_footprint] ? [dict get $attributes cell_footprint] : ""}]
    set functions [lmap pin [dict keys [dict get $info pins]] {
        expr {[dict exists $info pins $pin function] ? [dict get $info pins $pin function] : ""}
    }]
    set drivers [lmap pin [dict keys [dict get $info pins]] {
        expr {[dict exists $info pins $pin driver_type] ? [dict get $info pins $pin driver_type] : ""}
    }]
    set input_count [llength [inputs_of $info]]

    if {[dict exists $attributes is_filler_cell] || [dict exists $attributes is_decap_cell]} {
        dict set kept_reason $name "fill or decap"
    } elseif {[regexp {antenna} $footprint]} {
        dict set kept_reason $name "antenna diode"
    } elseif {$functions in {{1} {0}}} {
        dict set kept_reason $name "tie cell"
    } elseif {[regexp {^(nand|nor)4} $footprint] && $input_count == 4} {
        dict set removed $name "four-input [string toupper [string range $footprint 0 end-1]]"
    } elseif {[regexp {^[ao][0-9]+[a-z]*$} $footprint] && $input_count > 4} {
        dict set removed $name "AOI/OAI form with $input_count inputs"
    } elseif {[regexp {^dlygate} $footprint]} {
        dict set removed $name "delay cell"
    } elseif {[dict exists $sequential ff clear] && [dict exists $sequential ff preset]} {
        dict set removed $name "flip-flop with both set and reset"
    } elseif {[dict exists $sequential latch]} {
        dict set removed $name "latch outside an integrated clock gate"
    } elseif {"bus_hold" in $drivers} {
        dict set removed $name "bus keeper, which stores a value like a latch (no tri-state net to hold here)"
    }

    if {[regexp {^(sg13g2_.+)_([0-9]+)$} $name -> family drive]} {
        dict lappend families $family [list $drive $name]
    }
}

# Weakest drive: within a family (same name up to the drive suffix, same function in the
# Liberty) the lowest drive goes when a stronger one exists. Fill and decap are sizes, not drives.
set weakest {}
dict for {family members} $families {
    if {[llength $members] < 2} continue
    set members [lsort -integer -index 0 $members]
    set first [lindex $members 0 1]
    if {[dict exists $kept_reason $first]} continue
    set first_signature [signature [lindex [dict get $cells $first] 1]]
    foreach member [lrange $members 1 end] {
        if {[signature [lindex [dict get $cells [lindex $member 1]] 1]] ne $first_signature} {
            fail "$family: [lindex $member 1] and $first differ in function, so the drive rule cannot pair them"
        }
    }
    set stronger [lmap member [lrange $members 1 end] { lindex $member 1 }]
    lappend weakest $first
    if {![dict exists $removed $first]} {
        dict set removed $first "weakest drive (stronger: [join $stronger {, }])"
    }
}

# REPORT
set rule_order {
    "four-input"           "four-input NAND and NOR"
    "AOI/OAI"              "AOI/OAI forms over four inputs"
    "delay cell"           "delay cells"
    "flip-flop with both"  "flip-flops with set and reset"
    "latch outside"        "latches outside the clock gates"
    "bus keeper"           "bus keepers"
    "weakest drive"        "weakest drive of a family"
}
foreach {prefix title} $rule_order {
    set found [lsort [dict keys [dict filter $removed script {name reason} { string match "$prefix*" $reason }]]]
    puts [format "%-34s %2d  %s" "$title:" [llength $found] [join $found " "]]
}
set also [lsort [lmap cell $weakest { if {[string match "weakest*" [dict get $removed $cell]]} continue; set cell }]]
if {[llength $also]} {
    puts [format "%-34s %2d  %s" "weakest drive, removed above:" [llength $also] [join $also " "]]
}

set approved [lsort [lmap name [dict keys $cells] { if {[dict exists $removed $name]} continue; set name }]]
set dont_use {}
foreach name [lsort [dict keys $removed]] { lappend dont_use [list $name "removed: [dict get $removed $name]"] }
foreach {pattern reason} $dont_use_only {
    set matched [lsearch -all -inline -glob $approved $pattern]
    if {![llength $matched]} { fail "dont-use pattern $pattern matches no approved cell" }
    foreach name $matched { lappend dont_use [list $name $reason] }
}
puts "approved [llength $approved] of [dict size $cells], removed [dict size $removed],\
      dont-use [llength $dont_use] ([expr {[llength $dont_use] - [dict size $removed]}] of them approved)"

# WRITE
file mkdir [file join $out_dir lib]
foreach corner $corners {
    lassign $liberty($corner) header corner_cells trailer
    set path [file join $out_dir lib sg13g2_stdcell_$corner.lib]
    set channel [open $path.tmp w]
    puts $channel [join $header \n]
    foreach name [dict keys $corner_cells] {
        if {[dict exists $removed $name]} continue
        puts $channel [join [lindex [dict get $corner_cells $name] 0] \n]
    }
    puts -nonewline $channel [join $trailer \n]
    close $channel
    file rename -force $path.tmp $path
    puts "wrote $path"
}

set channel [open [file join $out_dir approved.txt] w]
puts $channel [join $approved \n]
close $channel

set channel [open [file join $out_dir removed.txt] w]
foreach name [lsort [dict keys $removed]] { puts $channel "$name\t[dict get $removed $name]" }
close $channel

set channel [open [file join $out_dir dont_use.txt] w]
foreach entry $dont_use { puts $channel [join $entry \t] }
close $channel
puts "wrote [file join $out_dir approved.txt], removed.txt, dont_use.txt"

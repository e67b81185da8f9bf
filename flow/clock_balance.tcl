# Lead of the SRAM clocks, run behind the tree and again on the global routes. Each strip's early
# net is padded with a chain of buffers up to clock_sram_lead ahead of the registers' mean insertion
# delay at the lead corner. The tap itself is the latest root, so it gets no pad.

proc strip_root {iterm} {
    while 1 {
        set driver ""
        foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match clk_tap* $name] || [string match clk_early_* $name]} { return $name }
        if {[string match sg13g2_slgcp_* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

# Every register, clock gate and macro here is clocked by a rising edge at its pin. Behind an
# inverter copy that edge comes from the source's falling edge, whose time is taken off. The pin's
# falling edge can lie 80 ps away from it and must not be read instead.
proc clock_arrival {pin_name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 [get_pins $pin_name]]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {![regexp {^\(pix_clk ([\^v])\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> edge early late]} continue
        set offset [expr {$edge eq "^" ? 0.0 : [sta::time_sta_ui [lindex [[lindex [get_clocks pix_clk] 0] waveform] 1]]}]
        return [expr {($early + $late) / 2.0 - $offset}]
    }
    flow_fail "no rising pix_clk arrival at $pin_name: $text"
}

# Mean insertion delay of each strip's registers and each early net's SRAM clock pins, from a
# sample of clock_balance_samples pins.
proc measure_strips {corner} {
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set clock_pin [$inst findITerm A_CLK]
        } elseif {[string match sg13g2_sdf* [$master getName]]} {
            set clock_pin [$inst findITerm CLK]
        } else continue
        if {[$clock_pin getNet] eq "NULL"} continue
        set root [strip_root $clock_pin]
        if {$root ne ""} { dict lappend pins $root "[$inst getName]/[[$clock_pin getMTerm] getName]" }
    }
    set means [dict create]
    dict for {root names} $pins {
        set step [expr {max(1, [llength $names] / $::clock_balance_samples)}]
        set times {}
        for {set index 0} {$index < [llength $names]} {incr index $step} {
            lappend times [clock_arrival [lindex $names $index] $corner]
        }
        dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# Pads for a leaf whose driver also feeds clock cells go between the driver and the leaf's own
# registers, so that the rest of the subtree keeps its timing.
proc pad_registers {driver iterms count} {
    set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    unset_dont_touch [get_nets -of_objects [lindex $pins 0]]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    insert_buffer -buffer_cell $::clock_pad_cell -load_pins $pins \
        -buffer_name clk_pad -net_name clk_pad_clock -location [list [microns $x] [microns $y]]
    set pad ""
    foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set pad [[$iterm getInst] getName] }
    }
    if {$pad eq "" || $pad eq $driver} { flow_fail "no pad in front of the registers of $driver" }
    set_dont_touch [get_cells $pad]
    if {$count > 1} { pad_root $pad [expr {$count - 1}] }
}

proc pad_root {root count} {
    set block [ord::get_db_block]
    set inst [$block findInst $root]
    set feed [get_nets -of_objects [get_pins $root/A]]
    unset_dont_touch [get_cells $root]
    unset_dont_touch $feed
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins $root/A] \
            -buffer_name clk_pad -net_name clk_pad_clock -location [list [microns $x] [microns $y]]
    }
    set_dont_touch [get_cells $root]
    set_dont_touch $feed
}

# Pads are counted low and topped up in later rounds. Returns the pads added.
proc balance_strips {label estimate rounds} {
    set corner $::clock_lead_corner
    set delay [dict get $::clock_pad_delay $corner]
    set padded 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -$estimate
        set means [measure_strips $corner]
        set target 0.0
        dict for {root mean} $means { if {[string match clk_tap* $root] && $mean > $target} { set target $mean } }
        set changed 0
        foreach root [lsort [dict keys $means]] {
            if {![string match clk_early_* $root]} continue
            set mean [dict get $means $root]
            set aim [expr {$target - $::clock_sram_lead}]
            set short [expr {$aim - $mean}]
            set count [expr {$short < $::clock_balance_tolerance ? 0 : max(1, int(floor($short / $delay)))}]
            puts [format "%s balance %d: %-14s mean %.3f ns, aim %.3f ns, %d pads" $label $round $root $mean $aim $count]
            if {!$count} continue
            pad_root $root $count
            incr padded $count
            incr changed
        }
        if {!$changed} break
        detailed_placement
    }
    puts "$label balance: $padded pads in front of taps"
    return $padded
}

# Mean insertion delay of the registers behind a clock gate, from a sample of
# clock_balance_samples of them.
proc gate_register_mean {gate corner} {
    set pins {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend front [$output getNet] } }
            } elseif {[string match sg13g2_sdf* $master]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {![llength $pins]} { flow_fail "no registers behind [$gate getName]" }
    set step [expr {max(1, [llength $pins] / $::clock_balance_samples)}]
    set times {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend times [clock_arrival [lindex $pins $index] $corner]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# LEAF BALANCE
# The tree builder leaves a few leaves at the SRAM capture registers well ahead of the rest. Each
# leaf below the tap whose registers' mean insertion delay at the lead corner lies more than
# clock_leaf_early ahead of all registers' mean gets pads in front of its driver, up to that mean,
# except below the port capture gates. Registers are sampled two a leaf. With trim, a padded leaf
# that lies more than clock_leaf_early behind the mean loses pads.
proc balance_leaves {label {trim 0}} {
    set corner $::clock_lead_corner
    set delay [dict get $::clock_pad_delay $corner]
    set block [ord::get_db_block]

    # The port capture gates' registers run ahead of the mean on purpose, so their leaves keep it.
    set kept [dict create]
    foreach gate [$block getInsts] {
        set gate_name [plain_name $gate]
        set capture 0
        foreach name $::port_capture_gates {
            if {$gate_name eq $name || [string match clone_*_$name $gate_name]} { set capture 1 }
        }
        if {!$capture} continue
        set front [list [[$gate findITerm GCLK] getNet]]
        while {[llength $front]} {
            set front [lassign $front net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
                dict set kept [$inst getName] 1
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend front [$output getNet] } }
            }
        }
    }

    set leaves [dict create]
    set leaf_iterms [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL" || [strip_root $clock_pin] ne "clk_tap"} continue
        set driver ""
        foreach iterm [[$clock_pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} continue
        if {[dict exists $kept [$driver getName]]} continue
        dict lappend leaves [$driver getName] "[$inst getName]/CLK"
        dict lappend leaf_iterms [$driver getName] $clock_pin
    }
    set means [dict create]
    set total 0.0
    set count 0
    dict for {leaf pins} $leaves {
        set times [lmap pin [list [lindex $pins 0] [lindex $pins end]] { clock_arrival $pin $corner }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $leaf $mean
        set total [expr {$total + $mean * [llength $pins]}]
        incr count [llength $pins]
    }
    set register_mean [expr {$total / $count}]
    set padded 0
    dict for {leaf mean} $means {
        if {$mean >= $register_mean - $::clock_leaf_early} continue
        set pads [expr {max(1, int(floor(($register_mean - $mean) / $delay + 0.5)))}]
        puts [format "%s leaf %-40s mean %.3f ns, registers %.3f ns, %d pads" $label $leaf $mean $register_mean $pads]
        set iterms [dict get $leaf_iterms $leaf]
        set loads 0
        foreach iterm [[[lindex $iterms 0] getNet] getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads > [llength $iterms]} {
            pad_registers $leaf $iterms $pads
        } else {
            pad_root $leaf $pads
        }
        incr padded $pads
    }
    puts [format "%s leaves: %d leaves, registers' mean %.3f ns, %d pads" $label [dict size $means] $register_mean $padded]
    if {!$trim} { return $padded }

    # A leaf padded on estimated wires can end behind the mean by about as much as it was ahead.
    # Its pads come out, nearest first, as many as bring it nearest the mean.
    set trimmed 0
    dict for {leaf mean} $means {
        if {$mean <= $register_mean + $::clock_leaf_early} continue
        set inst [$block findInst $leaf]
        set count [expr {int(floor(($mean - $register_mean) / $delay + 0.5))}]
        for {set index 0} {$index < $count} {incr index} {
            set input [$inst findITerm A]
            set pad ""
            foreach iterm [[$input getNet] getITerms] { if {[$iterm isOutputSignal]} { set pad [$iterm getInst] } }
            if {$pad eq "" || ![string match clk_pad* [$pad getName]]} break
            set output_net [$input getNet]
            set input_net [[$pad findITerm A] getNet]
            unset_dont_touch [get_cells [list $leaf [$pad getName]]]
            unset_dont_touch [get_nets [list [$output_net getName] [$input_net getName]]]
            $input disconnect
            $input connect $input_net
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output_net
            set_dont_touch [get_cells $leaf]
            set_dont_touch [get_nets [$input_net getName]]
            incr trimmed
        }
        if {$index} {
            puts [format "%s leaf %-40s mean %.3f ns, registers %.3f ns, %d pads out" $label $leaf $mean $register_mean $index]
        }
    }
    puts [format "%s leaves: %d pads out" $label $trimmed]
    return $padded
}

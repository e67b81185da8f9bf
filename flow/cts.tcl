source [file join [file dirname [info script]] common.tcl]

open_stage placed
read_libraries $timing_corners
read_timing_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set core [$block getCoreArea]

proc place_clock_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { flow_fail "can't make $name" }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net takes its driver's name and a suffix, since a netlist can't hold a wire and an instance of
# one name.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    if {$net eq "NULL"} { flow_fail "can't make net $name" }
    $net setSigType CLOCK
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $pin" }
    $iterm disconnect
    $iterm connect $net
}

proc center {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc iterm_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return $x
}

# STRIPS
# The SRAM columns cut the core into strips of logic. Each space between two columns that is wider
# than clock_strip_min_space gets a strip, which reaches halfway across the macros on either side
# and up through the north band. Narrow spaces go with their neighbours.
set column_spans {}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    dict set column_spans [$box xMin] [$box xMax]
}
set columns [lsort -integer -index 0 [lmap {west east} $column_spans { list $west $east }]]
set spaces {}
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
    set west [lindex $columns $index 1]
    set east [lindex $columns [expr {$index + 1}] 0]
    if {$east - $west >= [dbu $clock_strip_min_space]} { lappend spaces [list $west $east] }
}
if {[llength $spaces] < 2} { flow_fail "found [llength $spaces] clock strips between the SRAM columns" }
set bounds [list [$core xMin]]
for {set index 0} {$index < [llength $spaces] - 1} {incr index} {
    lappend bounds [expr {([lindex $spaces $index 1] + [lindex $spaces [expr {$index + 1}] 0]) / 2}]
}
lappend bounds [$core xMax]
set strip_count [llength $spaces]
proc strip_of {x} {
    for {set strip 0} {$strip < $::strip_count} {incr strip} {
        if {$x < [lindex $::bounds [expr {$strip + 1}]]} { return $strip }
    }
    return [expr {$::strip_count - 1}]
}

# PIX_CLK SINKS
# The port drives every sink before the tree. The falling-edge registers hang on one inverter
# that synthesis shares across the die, which is split into one copy a strip below.
set pix_net [[$block findBTerm pix_clk] getNet]
set sram_clock_pins {}
set inverters {}
for {set strip 0} {$strip < $strip_count} {incr strip} {
    set strip_sinks($strip) {}
    set strip_early($strip) {}
}
foreach iterm [$pix_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    } elseif {[string match sg13g2_inv_* $master]} {
        lappend inverters $inst
    } else {
        lappend strip_sinks([strip_of [iterm_x $iterm]]) $iterm
    }
}
if {[llength $sram_clock_pins] != [llength [sram_instances]]} {
    flow_fail "pix_clk reaches [llength $sram_clock_pins] SRAM clock pins of [llength [sram_instances]]"
}

# FALLING-EDGE COPIES
set falling_nets {}
foreach inverter $inverters {
    set output [lindex [lmap iterm [$inverter getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    for {set strip 0} {$strip < $strip_count} {incr strip} { set loads($strip) {} }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads([strip_of [iterm_x $iterm]]) $iterm }
    }
    for {set strip 0} {$strip < $strip_count} {incr strip} {
        if {![llength $loads($strip)]} continue
        lassign [center $loads($strip)] x y
        set copy [place_clock_cell clk_fall_$strip [[$inverter getMaster] getName] $x $y]
        set net [new_net clk_fall_$strip]
        connect $copy Y $net
        foreach iterm $loads($strip) { connect [$iterm getInst] [[$iterm getMTerm] getName] $net }
        lappend strip_sinks($strip) [$copy findITerm A]
        lappend falling_nets $net
    }
    set old_net [$output getNet]
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $old_net
}

# TRUNK
# Root at the port and one buffer at the middle of the north band's south edge, which drives one
# tap at the centre of every register sink and an early buffer above each strip's SRAMs. Every
# register is three trunk cells from the port and below one tree, so no strip runs ahead of another
# at either corner.
set port_box [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBBox]
set trunk_y [expr {[lindex [lsort -integer [lmap inst [sram_instances] { [$inst getBBox] yMax }]] end] + [dbu $clock_trunk_offset]}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root [place_clock_cell clk_root $clock_trunk_cell [expr {[$core xMin] + [dbu 5]}] [$port_box yMin]]
connect $root A $pix_net
set root_net [new_net clk_root]
connect $root X $root_net
set middle [place_clock_cell clk_trunk $clock_trunk_cell $middle_x $trunk_y]
connect $middle A $root_net
set middle_net [new_net clk_trunk]
connect $middle X $middle_net
set trunk_nets [list $root_net $middle_net]

set sinks {}
for {set strip 0} {$strip < $strip_count} {incr strip} { lappend sinks {*}$strip_sinks($strip) }
lassign [center $sinks] x y
set tap [place_clock_cell clk_tap $clock_trunk_cell $middle_x $y]
connect $tap A $middle_net
set tap_net [new_net clk_tap]
connect $tap X $tap_net
foreach iterm $sinks { connect [$iterm getInst] [[$iterm getMTerm] getName] $tap_net }
set tap_nets [list $tap_net]

foreach iterm $sram_clock_pins {
    lappend strip_early([strip_of [iterm_x $iterm]]) $iterm
}
set early_nets {}
for {set strip 0} {$strip < $strip_count} {incr strip} {
    if {![llength $strip_early($strip)]} continue
    lassign [center $strip_early($strip)] x y
    set tap [place_clock_cell clk_early_$strip $clock_trunk_cell $x $trunk_y]
    connect $tap A $middle_net
    set net [new_net clk_early_$strip]
    connect $tap X $net
    foreach iterm $strip_early($strip) { connect [$iterm getInst] [[$iterm getMTerm] getName] $net }
    lappend early_nets $net
}

# TRUNK WIRES
# Double width and spacing on every trunk net, for less resistance and less coupling on the
# longest clock wires.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# LEGALIZE TRUNK
detailed_placement
foreach net [concat $trunk_nets $tap_nets $early_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
    }
}

# TREES
# The tap's output is a clock of its own for the tree builder, so that one tree balances the gated
# and falling-edge branches against the free registers over the whole core. Each early net gets a
# small tree to its SRAM clock pins the same way. The trunk is kept as built. These clocks live only
# in this session.
foreach net [concat [list $pix_net] $trunk_nets] {
    set_dont_touch [get_nets [$net getName]]
}
foreach net [concat $trunk_nets $tap_nets $early_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set_dont_touch [get_cells [[$iterm getInst] getName]] }
    }
}
set strip_clocks {}
foreach net [concat $tap_nets $early_nets] {
    set name [regsub {_clock$} [$net getName] {}]
    create_generated_clock -name pix_clk_$name -source [get_ports pix_clk] -divide_by 1 \
        -combinational [get_pins $name/X]
    lappend strip_clocks pix_clk_$name
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew -max_slew $cts_max_slew
foreach name $strip_clocks { delete_generated_clock [get_clocks $name] }
set_propagated_clock [all_clocks]

# PORT CAPTURE
# The registers behind the beat gate capture in_data, whose minimum input delay counts from the
# registers' mean clock arrival, so every ps by which they are clocked later than the mean costs
# hold buffers on 192 inputs. The gate's clock pin moves up the tree one level at a time while its
# registers' mean insertion delay at the balance corner lies later than port_capture_lead ahead of
# the mean of all registers, and only onto a net with room under the fan-out limit.
source [file join $flow_dir clock_balance.tcl]
estimate_parasitics -placement
set register_mean [dict get [measure_strips $clock_balance_corner] clk_tap]
# The tree builder may have copied a gate, and each copy moves on its own.
set capture_gates {}
foreach inst [$block getInsts] {
    foreach gate_name $port_capture_gates {
        if {[plain_name $inst] eq $gate_name || [string match clone_*_$gate_name [plain_name $inst]]} { lappend capture_gates $inst }
    }
}
if {[llength $capture_gates] < [llength $port_capture_gates]} { flow_fail "found [llength $capture_gates] of the port capture gates" }
foreach gate $capture_gates {
    set gate_name [plain_name $gate]
    set clock_pin [$gate findITerm CLK]
    set aim [expr {$register_mean - $port_capture_lead}]
    set gate_mean [gate_register_mean $gate $clock_balance_corner]
    for {set level 0} {$level < $port_capture_levels && $gate_mean > $aim} {incr level} {
        set leaf [$clock_pin getNet]
        set driver ""
        foreach iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
        set upper [[$driver findITerm A] getNet]
        set upper_loads [llength [lmap iterm [$upper getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        if {$upper_loads >= $cts_cluster_size} break
        $clock_pin disconnect
        $clock_pin connect $upper
        estimate_parasitics -placement
        set moved_mean [gate_register_mean $gate $clock_balance_corner]
        # A level can be worth more than the gap. The move stands only if it comes nearer the aim.
        if {abs($moved_mean - $aim) >= abs($gate_mean - $aim)} {
            $clock_pin disconnect
            $clock_pin connect $leaf
            break
        }
        set gate_mean $moved_mean
    }
    puts [format "port capture %s: registers at %.3f ns, aim %.3f ns, all registers at %.3f ns" \
        $gate_name $gate_mean $aim $register_mean]
}

# SRAM LEAD
# Only the early nets are padded, to their lead ahead of the registers' mean insertion delay.
balance_strips cts placement $clock_balance_rounds

# REPORTS
# Latency and skew only: port delays still count from the ideal clocks, and the next stage reads
# the constraints again behind the tree.
estimate_parasitics -placement
set reports [file join $layout_dir reports]
file mkdir $reports
foreach corner $timing_corners {
    report_clock_latency -corner $corner -digits 3 > [file join $reports cts_latency_$corner.rpt]
    report_clock_skew -corner $corner -digits 3 > [file join $reports cts_skew_$corner.rpt]
}
report_design_area
report_stage_use cts

save_stage 8_cts

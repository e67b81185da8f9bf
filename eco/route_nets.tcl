source [file join [file dirname [info script]] .. flow common.tcl]

set scratch_def [need_file $::env(ECO_SCRATCH_DEF)]
set routed_def $::env(ECO_ROUTED_DEF)
set nets_file [need_file $::env(ECO_NETS)]
set top_layer [setting ECO_TOP_LAYER Metal4]
set reports [file join [file dirname $routed_def] reports]
file mkdir $reports

# Violations of the router's report, as a count of all and of those that touch a listed net.
proc violation_counts {report listed} {
    set channel [open [need_file $report]]
    set text [read $channel]
    close $channel
    set all [regexp -all -line {^\s*violation type:} $text]
    set touching 0
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            if {[dict exists $listed $name]} {
                incr touching
                break
            }
        }
    }
    return [list $all $touching]
}

# SCRATCH DESIGN
# Every net but the listed ones comes as special wiring, which neither router touches.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $scratch_def
set block [ord::get_db_block]

set channel [open $nets_file]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set listed [dict create]
foreach name $names { dict set listed $name 1 }
set regular 0
foreach net [$block getNets] {
    if {![$net isSpecial]} { incr regular }
}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { flow_fail "no net $name in $scratch_def" }
    if {[$net isSpecial]} { flow_fail "net $name is held in $scratch_def" }
    if {[$net getWire] ne "NULL"} { flow_fail "net $name already has wires in $scratch_def" }
}
if {$regular != [llength $names]} { flow_fail "$regular nets to route in $scratch_def, [llength $names] listed" }
set cells [llength [$block getInsts]]

# LAYERS
# Metal1 is left to pin access, as in the flow's routing stages.
set bottom [lsearch -exact $signal_layers $min_signal_layer]
set top [lsearch -exact $signal_layers $top_layer]
if {$top < $bottom} { flow_fail "ECO_TOP_LAYER $top_layer is no signal layer from $min_signal_layer up" }
set_routing_layers -signal $min_signal_layer-$top_layer
foreach {layer adjustment} $grt_adjustments {
    if {$layer in [lrange $signal_layers $bottom $top]} { set_global_routing_layer_adjustment $layer $adjustment }
}

# GLOBAL ROUTE
set congestion_report [file join $reports eco_route_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
    flow_fail "global route: $message"
}

# No cell may be added, so antennas are cured by layer changes alone. With the margin the repair
# also counts held nets that come close to a limit, and leaves them as they are.
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin -jumper_only

# DETAILED ROUTE
set drc_report [file join $reports eco_route_drc.rpt]
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1

# CHECKS
# Held wires under a non-default rule are wider here than in the patched design, so the router's
# final report also lists them against their neighbours, and check_antennas finds them larger.
# Only what touches a listed net counts. The check of the spliced design counts everything.
lassign [violation_counts $drc_report $listed] reported violations
set antennas 0
foreach name $names {
    set count [check_antennas -net $name]
    if {$count} { puts "eco route: $name has $count antenna violations" }
    incr antennas $count
}

# RESULT
set unrouted {}
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
set added [expr {[llength [$block getInsts]] - $cells}]
puts "eco route: [llength $names] nets, [llength $unrouted] unrouted, $violations router violations on them\
    ([expr {$reported - $violations}] among held wires alone), $antennas antenna violations, $added cells added"
report_stage_use eco_route

set faults {}
if {[llength $unrouted]} { lappend faults "nets left unrouted: [join $unrouted]" }
if {$added} { lappend faults "the router added $added cells" }
if {$violations || $antennas} { lappend faults "routing left $violations router and $antennas antenna violations" }
if {[llength $faults]} {
    # A failed route is kept apart, for a look at what was left.
    write_def [file rootname $routed_def]_failed.def
    flow_fail [join $faults ", "]
}
write_def $routed_def

source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan_swap
set block [ord::get_db_block]

# SUPPLY NETS
# Cells have VDD and VSS, the SRAMs VDD!, VDDARRAY! and VSS!.
foreach pin $supply_pins {
    add_global_connection -net $supply_net -pin_pattern "^[regsub -all {[!]} $pin {\\&}]\$" -power
}
foreach pin $ground_pins {
    add_global_connection -net $ground_net -pin_pattern "^[regsub -all {[!]} $pin {\\&}]\$" -ground
}
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# CORE GRID
# Metal1 rails and TopMetal1 straps north-south, with the block's supply pins on TopMetal1. The
# ring sits in the die margin.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $supply_layer
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_ns -width $strap_width_ns -pitch $strap_pitch_ns \
    -offset [expr {$strap_pitch_ns / 4}] -extend_to_core_ring

# A wider stack would close Metal2 to Metal4 tracks under every strap.
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_ns] -max_columns $stack_cuts
add_pdn_connect -grid core -layers [list $strap_layer_ew $strap_layer_ns]

# SRAM GRID
# A turned macro's Metal4 supply pins run east-west, and the core's TopMetal1 straps cross them
# with stacked vias.
define_pdn_grid -name sram -macro -cells $sram_master -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer_ew -width $strap_width_ew -pitch $strap_pitch_ew \
    -offset $strap_offset_ew -spacing [expr {$strap_pitch_ew / 2 - $strap_width_ew}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer_ns]
add_pdn_connect -grid sram -layers [list $strap_layer_ew $strap_layer_ns]

pdngen -failed_via_report [file join $layout_dir 5_power_grid.failed_vias.rpt]

# CHECKS
foreach net [list $supply_net $ground_net] {
    check_power_grid -net $net -floorplanning \
        -error_file [file join $layout_dir 5_power_grid.$net.rpt]
}
# Every supply pin of every SRAM must have a via from the grid on at least one of its stripes.
set landings {}
foreach net [list $supply_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            lappend landings [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach inst [sram_instances] {
    set outline [$inst getBBox]
    set near [lmap landing $landings {
        lassign $landing net x1 y1 x2 y2
        if {$x2 < [$outline xMin] || $x1 > [$outline xMax] || $y2 < [$outline yMin] || $y1 > [$outline yMax]} continue
        set landing
    }]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [[$iterm getNet] getName]
        set stripes 0
        set reached 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal4"} continue
            incr stripes
            foreach landing $near {
                lassign $landing via_net x1 y1 x2 y2
                if {$via_net eq $net && $x1 < [$rect xMax] && $x2 > [$rect xMin] &&
                    $y1 < [$rect yMax] && $y2 > [$rect yMin]} {
                    incr reached
                    break
                }
            }
        }
        if {!$reached} { flow_fail "[$inst getName] [[$iterm getMTerm] getName]: no via reaches it" }
        dict incr reach_count [[$iterm getMTerm] getName] $reached
        dict incr stripe_count [[$iterm getMTerm] getName] $stripes
    }
}
dict for {pin reached} $reach_count {
    puts "SRAM $pin: $reached of [dict get $stripe_count $pin] stripes reached by the grid"
}
save_stage 5_power_grid

# WIRE VALUES
# Per micron at the least width, from the technology LEF's text. The database can't serve as the
# source, because set_layer_rc writes its values back into the layers and a second stage would
# scale them again. The LEF counts the ground plane and fringe only, so capacitance is doubled
# for neighbours at the least spacing.
set channel [open $tech_lef]
set lef [read $channel]
close $channel

set ohms [sta::unit_scale resistance]
set farads [sta::unit_scale capacitance]
foreach name $signal_layers {
    if {![regexp "\nLAYER $name\\s*\n(.*?)\nEND $name" $lef -> body] ||
        ![regexp {\n\s*WIDTH\s+([0-9.eE+-]+)\s*;} $body -> width] ||
        ![regexp {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $body -> per_square] ||
        ![regexp {CPERSQDIST\s+([0-9.eE+-]+)} $body -> area_cap] ||
        ![regexp {EDGECAPACITANCE\s+([0-9.eE+-]+)} $body -> edge_cap]} {
        error "no width, resistance or capacitance for $name in $tech_lef"
    }
    set resistance [expr {$per_square / $width / $ohms}]
    set capacitance [expr {2.0 * ($area_cap * $width + 2.0 * $edge_cap) * 1e-12 / $farads}]
    set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
}

foreach name {Via1 Via2 Via3 Via4 TopVia1} {
    if {![regexp "\nLAYER $name\\s*\n(.*?)\nEND $name" $lef -> body] ||
        ![regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> cut_resistance]} {
        error "no resistance for $name in $tech_lef"
    }
    set_layer_rc -via $name -resistance [expr {$cut_resistance / $ohms}]
}

set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

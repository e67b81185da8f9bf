#!/usr/bin/env tclsh

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# NORTH
# Both streams in ascending bit order, the input in the west part and the output in the east part,
# with the handshakes next to each other in the middle of the window.
set north [concat \
    [bus in_data 192] in_sof in_eol in_valid in_ready \
    out_ready out_valid out_sop out_eop [bus out_data 256]]

# WEST
# Scan at the south end, then test, resets and clocks in the middle of the north band, and the
# APB bus at the north end beside the register file.
set west [concat \
    [bus scan_out 16] [bus scan_in 16] scan_en test_mode \
    pix_rst_n pix_clk apb_clk apb_rst_n \
    apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
    [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32]]

# WRITE
# One pin a line as "edge name", west to east on the north edge and south to north on the west edge.
set path [file join [file dirname [info script]] pin_order.txt]
set channel [open $path w]
foreach pin $north { puts $channel "north $pin" }
foreach pin $west { puts $channel "west $pin" }
close $channel
puts "wrote $path: [llength $north] north, [llength $west] west"

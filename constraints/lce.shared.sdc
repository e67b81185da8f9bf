# UNCERTAINTY
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_data[*] out_valid out_sop out_eop}]
set_max_fanout 8 [current_design]

# MEAN CLOCK ARRIVAL
# Port delays count from the registers' mean clock arrival, which these
# procedures find once ::clock_tree_built is set, so source this file again
# after the tree.
source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set apb_outside [at_mean_arrival apb_clk]

# SCAN
# Each chain holds the flops of one clock, so its ports are timed against that
# clock alone, at a quarter of its period. scan_en reaches both domains and is
# timed against both clocks. Its lines add their delay, so that sourcing the
# file again after the tree keeps both.
source [file join [file dirname [info script]] lce.scan_chains.tcl]
dict for {clock chains} $scan_chains_of_clock {
    set outside [at_mean_arrival $clock]
    set quarter [expr {[get_property [get_clocks $clock] period] / 4.0}]
    set chain_inputs [get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
    set chain_outputs [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
    set_input_delay {*}$outside -max $quarter $chain_inputs
    set_input_delay {*}$outside -min 0.0 $chain_inputs
    set_output_delay {*}$outside -max $quarter $chain_outputs
    set_output_delay {*}$outside -min 0.0 $chain_outputs
    set_input_delay {*}$outside -max $quarter -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
}

# CLOCK CROSSINGS
# pix_clk and apb_clk are asynchronous. Every path between them ends in a
# synchronizer or in data that a toggle handshake holds stable for at least two
# receiving cycles, so each is bounded to one pix_clk period (the faster clock)
# without clock latency, and hold is not checked.
set crossing_bound [get_property [get_clocks pix_clk] period]

# Statistics snapshot and handshake toggles into the register side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks apb_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks apb_clk]

# Configuration set and handshake toggles into the pixel side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks pix_clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks pix_clk]

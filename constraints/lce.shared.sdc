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

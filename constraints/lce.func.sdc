# CLOCKS
# The specification's 126 MHz.
create_clock -name pix_clk -period 7.936 [get_ports pix_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]

source [file join [file dirname [info script]] lce.func_ports.sdc]

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] lce.shared.sdc]

# PIXEL INPUT
set pixel_inputs [get_ports {in_data[*] in_valid in_sof in_eol}]
set_input_delay {*}$pix_outside -max 3.2 $pixel_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_inputs
set_output_delay {*}$pix_outside -max 3.2 [get_ports in_ready]
set_output_delay {*}$pix_outside -min 0.0 [get_ports in_ready]

# PACKET OUTPUT
set packet_outputs [get_ports {out_data[*] out_valid out_sop out_eop}]
set_output_delay {*}$pix_outside -max 4.0 $packet_outputs
set_output_delay {*}$pix_outside -min 0.0 $packet_outputs
set_input_delay {*}$pix_outside -max 4.0 [get_ports out_ready]
set_input_delay {*}$pix_outside -min 0.0 [get_ports out_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# pix_rst_n and apb_rst_n assert asynchronously and reach only the reset
# synchronizers here, so they get no port delay. Their paths are bounded to one
# pix_clk period without clock latency instead.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {pix_rst_n apb_rst_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {pix_rst_n apb_rst_n}]

# CLOCKS
# Scan shift runs both clocks at 25 MHz from the tester.
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]

# MODE
# Shift mode selects the scan data input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers, so the tester drives the resets directly.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] lce.shared.sdc]

# PORTS
# Every port is timed at a quarter of the shift period against the clock of
# its domain.
set pixel_inputs [get_ports {pix_rst_n test_mode in_data[*] in_valid in_sof in_eol out_ready}]
set pixel_outputs [get_ports {in_ready out_data[*] out_valid out_sop out_eop}]
set_input_delay {*}$pix_outside -max 10.0 $pixel_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_inputs
set_output_delay {*}$pix_outside -max 10.0 $pixel_outputs
set_output_delay {*}$pix_outside -min 0.0 $pixel_outputs

set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

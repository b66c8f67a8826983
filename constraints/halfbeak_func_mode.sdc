# Functional mode of both speed grades; the grade's file sets core_period

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# The reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
# Flops take their functional inputs, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] halfbeak_common.sdc]

# Record input
set edge_inputs [get_ports {edge_tdata[*] edge_tvalid edge_tlast edge_tuser}]
set_input_delay {*}$core_side -max 355 $edge_inputs
set_input_delay {*}$core_side -min 0 $edge_inputs
set_output_delay {*}$core_side -max 355 [get_ports edge_tready]
set_output_delay {*}$core_side -min 0 [get_ports edge_tready]

# Pixel output
set pix_outputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast}]
set_output_delay {*}$core_side -max 445 $pix_outputs
set_output_delay {*}$core_side -min 0 $pix_outputs
set_input_delay {*}$core_side -max 445 [get_ports pix_tready]
set_input_delay {*}$core_side -min 0 [get_ports pix_tready]

# Register bus
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 4500 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4500 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Scan ports
# They carry nothing in this mode and have no budget here. A bound of one
# core period keeps their paths short; hold is not checked on them.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $core_period -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

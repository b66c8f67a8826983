# Scan shift mode of both speed grades; the grade's file sets core_period

# Clocks
# The tester drives both clocks at 200 MHz in shift.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# The reset pins reach the synchronizers' outputs directly.
set_case_analysis 1 [get_ports scan_mode]
# Flops shift, and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] halfbeak_common.sdc]

# Scan ports
# Chain 15 holds the pclk flops, chains 0 to 14 the clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max 1000 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 1000 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$apb_side -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_side -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[15]}]

# Functional ports
# They carry nothing in shift and have no budget here. A bound of one shift
# period keeps their paths short; hold is not checked on them.
set functional_inputs [get_ports {edge_tdata[*] edge_tvalid edge_tlast edge_tuser pix_tready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {edge_tready pix_tdata[*] pix_tvalid pix_tlast apb_prdata[*] apb_pready apb_pslverr}]
set_max_delay -ignore_clock_latency 5000 -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay -ignore_clock_latency 5000 -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Port loads, drivers, budgets, derates and crossings shared by both modes
# (times in ps, loads in fF). Sourced after the mode's clocks and case analysis.

# Loads and drivers
set_load 5 [get_ports {edge_tready apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_load 10 [get_ports {pix_tdata[*] pix_tvalid pix_tlast}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the registers.
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has a typical view only, so it takes 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Resets
# Both resets are asserted asynchronously. The bound keeps the release to
# the synchronizers and the forced port handshakes within one core period;
# hold is not checked on an asynchronous input.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
# presetn forces apb_pready low within one APB cycle, which the bus's own
# 4.5 ns output budget shares.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn] -to [get_ports apb_pready]

# Clock-domain crossings
# Request, address and data cross from pclk into the core through a
# two-flop synchronizer and a held bus; acknowledge, error and read data
# return the same way. Each is bounded by one core period, so a value
# settles before the synchronized strobe that qualifies it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

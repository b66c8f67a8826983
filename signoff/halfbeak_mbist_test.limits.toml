kind = "block"
kit = "asap7"
# Memory BIST revision of the lower-power four-lane engine during its memory
# test. Cells: at most twice the specification's estimate, as the engine.
cells = 102000

# The chip's grid was sized to what release 1.2's four-lane engine leaves of
# the 3% per rail (1.17% of VDD, 1.08% of VSS taken by the engine), so a
# drop-in keeps its own drop within about that share
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_tile_overhead_cycles"
max = 29

# Drop-in for the four-lane engine's slot: its outline exactly (176.904 x 126.360 um)
[[goal]]
figure = "die_area_um2"
min = 22353
max = 22354

# Power at TT over the memory test's heaviest phase (the eight tables in the
# planned schedule). The chip runs the test on every engine at once, on a
# grid and budget sized to the sustained workload, and a phase lasts long
# enough to load the grid steadily, so the phase is held to that workload's
# power and drop. Each SRAM is charged 2 mW as there.
[power]
workload = "test=mbist"
from_ns = "mbist_peak_start_ns"
to_ns = "mbist_peak_end_ns"
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "power_mw"
max = 68.0

# The whole test: March C- (10 operations a word) on all 256 words with two
# data backgrounds takes at least 5,120 core cycles
[[goal]]
figure = "bench_mbist_cycles"
min = 5120

# The window lies within the test
[[goal]]
figure = "mbist_window_share"
value = "workload_ns / (0.889 * bench_mbist_cycles)"
max = 1.0

# The window holds at least the eight tables' March: 8 x 5,120 macro cycles
# at 2.69 pJ (1.345 pJ an edge), after the 20 mW charged and the ten macros'
# 1.29 mW of leakage
[[goal]]
figure = "mbist_window_macro_energy_pj"
value = "(macro_power_mw - 21.3) * workload_ns"
min = 110000

kind = "block"
kit = "asap7"
# Memory BIST revision of the lower-power four-lane engine, a drop-in for
# its slot. Cells: at most twice the specification's estimate, as the engine.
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

# Power at TT on the bench's sustained workload (records at random angles, the
# worst case of the table reads), at which the static drop is judged as well.
# Each SRAM is charged 2 mW on top of what the workload's activity gives it.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x64 = 2.0

# The lower-power revision's limit on this workload (release 1.2: 67.76 mW)
[[goal]]
figure = "power_mw"
max = 68.0

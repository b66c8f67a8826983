# Power of the memory BIST revision's handed-off layout over the edge
# buffers' phase of the fault-free test, from 4,760 to 10,180 ns (the table
# phase ends at 4,738 ns and BUSY falls at 10,198 ns in that run).
# The times are fixed by the bench's schedule of the +test=mbist run. Only
# the power check is run (make mbist-phase-power), and it holds no limit:
# the figures go in the documents beside those of the table phase.
include = ["signoff/halfbeak_mbist_design.toml", "signoff/halfbeak_mbist_modes.toml"]
name = "halfbeak_mbist_test_buffers"
kind = "block"
kit = "asap7"

[vars]
layout = "build/mbist/flow"

[files]
synth = "build/mbist/synth/halfbeak.v"
def = "$layout/final_recovered/halfbeak.def"
gds = "$layout/final_recovered/halfbeak.gds"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[power]
workload = "test=mbist"
from_ns = 4760
to_ns = 10180
macro_mw.fakeram_256x64 = 2.0

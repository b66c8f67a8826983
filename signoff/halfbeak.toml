include = "signoff/halfbeak.limits.toml"
design = "design.json"

[files]
synth = "build/synth/halfbeak.v"
def = "build/flow/final/halfbeak.def"
gds = "build/flow/final/halfbeak.gds"

[[mode]]
name = "func"
sdc = ["constraints/halfbeak_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halfbeak_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and are stitched after the first global placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Each SRAM is charged 2 mW on top of what the workload's activity gives it,
# so that the drop is taken with every macro at 2 mW or more.
macro_mw.fakeram_256x64 = 2.0

# Leakage recovery of the memory BIST revision: the layout handed off
include = ["signoff/halfbeak_mbist.limits.toml", "signoff/halfbeak_mbist_design.toml", "signoff/halfbeak_mbist_modes.toml"]
name = "halfbeak_mbist_recovered"

[vars]
layout = "build/mbist/flow"

[files]
synth = "build/mbist/synth/halfbeak.v"
def = "$layout/final_recovered/halfbeak.def"
gds = "$layout/final_recovered/halfbeak.gds"

# A drop-in for the layout that release 1.5 handed off
[frozen]
start = "build/lp/flow/final_recovered/halfbeak.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "the chip's floorplan and grid were built for the four-lane engine's outline, pins and M8/M9 straps, which release 1.5 kept"

# Hand-off views, committed and rebuilt from the recovered layout
[[rebuilt]]
committed = "views/mbist/halfbeak_mbist.lef"
built = "build/mbist/handoff/halfbeak_mbist.lef"

[[rebuilt]]
committed = "views/mbist/halfbeak_mbist_*.lib"
built = "build/mbist/handoff/halfbeak_mbist_*.lib"

# Recovery target
# Leakage at TT, macros included: release 1.2's goal
[[goal]]
figure = "leakage_power_mw"
max = 1.2980

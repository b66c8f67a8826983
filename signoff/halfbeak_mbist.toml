# Closed layout of the memory BIST revision of the lower-power four-lane engine
include = ["signoff/halfbeak_mbist.limits.toml", "signoff/halfbeak_mbist_design.toml", "signoff/halfbeak_mbist_modes.toml"]

[vars]
layout = "build/mbist/flow"

[files]
synth = "build/mbist/synth/halfbeak.v"
def = "$layout/final/halfbeak.def"
gds = "$layout/final/halfbeak.gds"

# A drop-in for the layout that release 1.5 handed off
[frozen]
start = "build/lp/flow/final_recovered/halfbeak.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "the chip's floorplan and grid were built for the four-lane engine's outline, pins and M8/M9 straps, which release 1.5 kept"

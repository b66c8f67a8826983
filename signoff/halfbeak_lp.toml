# Closed layout of the lower-power revision of the four-lane engine
include = ["signoff/halfbeak_lp.limits.toml", "signoff/halfbeak_lp_design.toml", "signoff/halfbeak_lp_modes.toml"]

[vars]
layout = "build/lp/flow"

[files]
synth = "build/lp/synth/halfbeak.v"
def = "$layout/final/halfbeak.def"
gds = "$layout/final/halfbeak.gds"

# A drop-in for the four-lane layout that release 1.2 handed off
[frozen]
start = "build/flow/final_eco1/halfbeak.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "the chip's floorplan and grid were built for release 1.2's outline, pins and M8/M9 straps"

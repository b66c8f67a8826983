# Leakage recovery of the lower-power revision: the layout handed off
include = ["signoff/halfbeak_lp.limits.toml", "signoff/halfbeak_lp_design.toml", "signoff/halfbeak_lp_modes.toml"]
name = "halfbeak_lp_recovered"

[vars]
layout = "build/lp/flow"

[files]
synth = "build/lp/synth/halfbeak.v"
def = "$layout/final_recovered/halfbeak.def"
gds = "$layout/final_recovered/halfbeak.gds"

# A drop-in for the four-lane layout that release 1.2 handed off
[frozen]
start = "build/flow/final_eco1/halfbeak.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "the chip's floorplan and grid were built for release 1.2's outline, pins and M8/M9 straps"

# Hand-off views, committed and rebuilt from the recovered layout
[[rebuilt]]
committed = "views/lp/halfbeak_lp.lef"
built = "build/lp/handoff/halfbeak_lp.lef"

[[rebuilt]]
committed = "views/lp/halfbeak_lp_*.lib"
built = "build/lp/handoff/halfbeak_lp_*.lib"

# Recovery target
# Leakage at TT, macros included: release 1.2's goal
[[goal]]
figure = "leakage_power_mw"
max = 1.2980

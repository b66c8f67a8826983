include = ["signoff/halfbeak_l3.limits.toml", "signoff/halfbeak_l3_design.toml", "signoff/halfbeak_l3_modes.toml"]
name = "halfbeak_l3_recovered"

[vars]
layout = "build/l3/flow"

[files]
synth = "build/l3/synth/halfbeak.v"
def = "$layout/final_recovered/halfbeak.def"
gds = "$layout/final_recovered/halfbeak.gds"

# Leakage recovery swaps cells between Vt flavours of one footprint on the
# closed, routed layout, and nothing else.
[frozen]
start = "$layout/final/halfbeak.def"
keep = ["ports", "logic", "placement", "pins", "outline", "clock_tree"]

# Hand-off views, committed and rebuilt from the recovered layout
[[rebuilt]]
committed = "views/l3/halfbeak_l3.lef"
built = "build/l3/handoff/halfbeak_l3.lef"

[[rebuilt]]
committed = "views/l3/halfbeak_l3_*.lib"
built = "build/l3/handoff/halfbeak_l3_*.lib"

# Recovery target
# Leakage at TT, macros included: the eight macros leak about 1.031 mW by
# their model, and the goal leaves the standard cells about 7 uW.
[[goal]]
figure = "leakage_power_mw"
max = 1.0380

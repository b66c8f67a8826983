include = ["signoff/halfbeak.limits.toml", "signoff/halfbeak_design.toml", "signoff/halfbeak_modes.toml"]
name = "halfbeak_recovered"

[vars]
layout = "build/flow"

[files]
synth = "build/synth/halfbeak.v"
def = "$layout/final_recovered/halfbeak.def"
gds = "$layout/final_recovered/halfbeak.gds"

# Leakage recovery swaps cells between Vt flavours of one footprint on the
# closed, routed layout, and nothing else.
[frozen]
start = "$layout/final/halfbeak.def"
keep = ["ports", "logic", "placement", "pins", "outline", "clock_tree"]

# Hand-off views, committed and rebuilt from the recovered layout
[[rebuilt]]
committed = "views/halfbeak.lef"
built = "build/handoff/halfbeak.lef"

[[rebuilt]]
committed = "views/halfbeak_*.lib"
built = "build/handoff/halfbeak_*.lib"

# Recovery targets
# Leakage at TT, macros included, below the closed layout's 1.3023 mW
# (run r05).
[[goal]]
figure = "leakage_power_mw"
max = 1.2980

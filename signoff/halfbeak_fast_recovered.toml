include = ["signoff/halfbeak_fast.limits.toml", "signoff/halfbeak_design.toml", "signoff/halfbeak_fast_modes.toml"]
name = "halfbeak_fast_recovered"

[vars]
layout = "build/fast/flow"

[files]
synth = "build/fast/synth/halfbeak.v"
def = "$layout/final_recovered/halfbeak.def"
gds = "$layout/final_recovered/halfbeak.gds"

# Leakage recovery swaps cells between Vt flavours of one footprint on the
# grade's closed, routed layout, and nothing else.
[frozen]
start = "$layout/final/halfbeak.def"
keep = ["ports", "logic", "placement", "pins", "outline", "clock_tree"]

# Hand-off views of the grade, committed and rebuilt from the recovered layout
[[rebuilt]]
committed = "views/fast/halfbeak_fast.lef"
built = "build/fast/handoff/halfbeak_fast.lef"

[[rebuilt]]
committed = "views/fast/halfbeak_fast_*.lib"
built = "build/fast/handoff/halfbeak_fast_*.lib"

# Recovery targets
# Leakage at TT, macros included, below the grade's closed layout's
# 1.3037 mW (run r09).
[[goal]]
figure = "leakage_power_mw"
max = 1.3000

# The handed-off layout of the memory BIST revision on its memory test
include = ["signoff/halfbeak_mbist_test.limits.toml", "signoff/halfbeak_mbist_design.toml", "signoff/halfbeak_mbist_modes.toml"]
name = "halfbeak_mbist_test"

[vars]
layout = "build/mbist/flow"

[files]
synth = "build/mbist/synth/halfbeak.v"
def = "$layout/final_recovered/halfbeak.def"
gds = "$layout/final_recovered/halfbeak.gds"

# Leakage recovery swaps cells between Vt flavours of one footprint on the
# closed, routed layout, and nothing else. The drop-in against release 1.5's
# layout is judged on the same layout by halfbeak_mbist_recovered.
[frozen]
start = "$layout/final/halfbeak.def"
keep = ["ports", "logic", "placement", "pins", "outline", "clock_tree"]

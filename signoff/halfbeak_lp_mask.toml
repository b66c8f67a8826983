# The handed-off layout of the lower-power revision on the mask workload
include = ["signoff/halfbeak_lp_mask.limits.toml", "signoff/halfbeak_lp_design.toml", "signoff/halfbeak_lp_modes.toml"]
name = "halfbeak_lp_mask"

[vars]
layout = "build/lp/flow"

[files]
synth = "build/lp/synth/halfbeak.v"
def = "$layout/final_recovered/halfbeak.def"
gds = "$layout/final_recovered/halfbeak.gds"

# Leakage recovery swaps cells between Vt flavours of one footprint on the
# closed, routed layout, and nothing else. The drop-in against release 1.2's
# layout is judged on the same layout by halfbeak_lp_recovered.
[frozen]
start = "$layout/final/halfbeak.def"
keep = ["ports", "logic", "placement", "pins", "outline", "clock_tree"]

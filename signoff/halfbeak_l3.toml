# Closed layout of the three-lane derivative
include = ["signoff/halfbeak_l3.limits.toml", "signoff/halfbeak_l3_design.toml", "signoff/halfbeak_l3_modes.toml"]

[vars]
layout = "build/l3/flow"

[files]
synth = "build/l3/synth/halfbeak.v"
def = "$layout/final/halfbeak.def"
gds = "$layout/final/halfbeak.gds"

include = ["signoff/halfbeak.limits.toml", "signoff/halfbeak_design.toml", "signoff/halfbeak_modes.toml"]

[vars]
# The flow's work folder; a trial layout is judged with -D layout=FOLDER.
layout = "build/flow"

[files]
synth = "build/synth/halfbeak.v"
def = "$layout/final/halfbeak.def"
gds = "$layout/final/halfbeak.gds"

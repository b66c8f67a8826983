include = ["signoff/halfbeak_fast.limits.toml", "signoff/halfbeak_design.toml", "signoff/halfbeak_fast_modes.toml"]

[vars]
# The grade's work folder; a trial layout is judged with -D layout=FOLDER.
layout = "build/fast/flow"

[files]
synth = "build/fast/synth/halfbeak.v"
def = "$layout/final/halfbeak.def"
gds = "$layout/final/halfbeak.gds"

# The grade drops into the chip's floorplan in place of the released
# 1.125 GHz layout, whose ports, pin shapes, outline and M8/M9 supply
# straps it keeps.
[frozen]
start = "build/flow/final/halfbeak.def"
keep = ["ports", "pins", "outline"]
layers = ["M8", "M9"]
reason = "the 1.25 GHz grade is a drop-in for the released layout of the 1.125 GHz grade"

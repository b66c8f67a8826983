# Release 1.2 of the 1.25 GHz grade: the tile counter, added by an ECO on
# the grade's recovered layout of release 1.1
include = ["signoff/halfbeak_fast.limits.toml", "signoff/halfbeak_eco1_design.toml", "signoff/halfbeak_fast_modes.toml"]
name = "halfbeak_fast_eco1"

[vars]
layout = "build/fast/flow"

[files]
synth = "build/fast/eco1/synth/halfbeak.v"
def = "$layout/final_eco1/halfbeak.def"
gds = "$layout/final_eco1/halfbeak.gds"

# Only the counter's cells are new. Its clock gate and clock buffer hang on
# the register bus's leaf, and the tile pulse's register on the output
# stage's port leaf; they and the new registers are the clock tree's only
# change.
[frozen]
start = "$layout/final_recovered/halfbeak.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["u_csr.u_count_gate.*", "u_csr.tile_count*", "u_csr.count_selected*", "u_out_stage.tile_sent*"]
reason = "the tile counter's clock gate, clock buffer and new registers, which the ECO adds to the tree"

# Hand-off views of release 1.2, committed and rebuilt from the ECO'd layout
[[rebuilt]]
committed = "views/fast/eco1/halfbeak_fast.lef"
built = "build/fast/eco1/handoff/halfbeak_fast.lef"

[[rebuilt]]
committed = "views/fast/eco1/halfbeak_fast_*.lib"
built = "build/fast/eco1/handoff/halfbeak_fast_*.lib"

# Leakage at TT, macros included, no more than release 1.1's goal
[[goal]]
figure = "leakage_power_mw"
max = 1.3000

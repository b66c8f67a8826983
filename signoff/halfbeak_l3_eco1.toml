# Release 1.4 of the three-lane derivative: the clamp count, made in metal
# only on the spare cells of release 1.3's recovered layout
include = ["signoff/halfbeak_l3.limits.toml", "signoff/halfbeak_l3_eco1_design.toml", "signoff/halfbeak_l3_eco1_modes.toml"]
name = "halfbeak_l3_eco1"

[vars]
layout = "build/l3/flow"

[files]
synth = "build/l3/eco1/synth/halfbeak.v"
def = "$layout/final_eco1/halfbeak.def"
gds = "$layout/final_eco1/halfbeak.gds"

# Leakage at TT, macros included, release 1.3's goal
[[goal]]
figure = "leakage_power_mw"
max = 1.0380

# Metal only: every cell stays where release 1.3 put it, with its master,
# and the grid layers keep every wire and via. The used spare clock gates,
# their clock buffer and the used spare flops are the clock tree's only new
# sinks.
[frozen]
start = "$layout/final_recovered/halfbeak.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = [
          "spare_csr_003", "spare_csr_004", "spare_csr_005", "spare_csr_008", "spare_csr_009",
          "spare_csr_010", "spare_csr_011", "spare_csr_015", "spare_csr_016", "spare_csr_017",
          "spare_csr_020", "spare_csr_021", "spare_csr_022", "spare_csr_023", "spare_csr_027",
          "spare_csr_028", "spare_csr_029", "spare_csr_032", "spare_csr_033", "spare_csr_034",
          "spare_csr_035", "spare_csr_039", "spare_csr_040", "spare_csr_041", "spare_csr_042",
          "spare_lane1_000", "spare_lane1_001", "spare_lane1_002", "spare_lane1_003",
          "spare_lane1_004", "spare_out_stage_000", "spare_out_stage_008", "spare_out_stage_016",
          "spare_out_stage_024", "spare_out_stage_028", "spare_out_stage_032",
          "spare_out_stage_040", "spare_out_stage_041"
]
reason = "the used spare clock gates, their clock buffer and the used spare flops, which the change hangs on the tree as eco/spare_patch_halfbeak_l3.tcl lists them"

# Hand-off views of release 1.4, committed and rebuilt from the ECO'd layout
[[rebuilt]]
committed = "views/l3/eco1/halfbeak_l3.lef"
built = "build/l3/eco1/handoff/halfbeak_l3.lef"

[[rebuilt]]
committed = "views/l3/eco1/halfbeak_l3_*.lib"
built = "build/l3/eco1/handoff/halfbeak_l3_*.lib"

[[rebuilt]]
committed = "views/l3/eco1/halfbeak_l3_spare_cells.tsv"
built = "build/l3/checks/eco1/spare_cells_halfbeak.tsv"

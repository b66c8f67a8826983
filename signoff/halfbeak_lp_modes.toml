# Modes of the lower-power revision, for its closed and recovered layouts.
# Power takes the workload that each level's limits name.

[[mode]]
name = "func"
sdc = ["constraints/halfbeak_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halfbeak_lp_shift.sdc"]

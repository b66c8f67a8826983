# Modes of the memory BIST revision, for its closed and recovered layouts.
# Power takes the workload that each level's limits name.

[[mode]]
name = "func"
sdc = ["constraints/halfbeak_mbist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halfbeak_mbist_shift.sdc"]

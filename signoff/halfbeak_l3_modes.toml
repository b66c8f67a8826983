# Modes and power of the three-lane engine, for the closed and the recovered
# layout alike

[[mode]]
name = "func"
sdc = ["constraints/halfbeak_l3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halfbeak_l3_shift.sdc"]

# The workload run of the three-lane bench. Each SRAM is charged 2 mW on top
# of what the workload's activity gives it, so that the drop is taken with
# every macro at 2 mW or more.
[power]
workload = "test=workload,lanes=3"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x64 = 2.0

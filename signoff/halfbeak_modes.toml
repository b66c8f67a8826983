# Modes and power of the 1.125 GHz grade, for the closed and the recovered
# layout alike

[[mode]]
name = "func"
sdc = ["constraints/halfbeak_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halfbeak_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Each SRAM is charged 2 mW on top of what the workload's activity gives it,
# so that the drop is taken with every macro at 2 mW or more.
macro_mw.fakeram_256x64 = 2.0

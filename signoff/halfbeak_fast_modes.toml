# Modes and power of the 1.25 GHz grade, for the closed and the recovered
# layout alike

[[mode]]
name = "func"
sdc = ["constraints/halfbeak_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halfbeak_fast_shift.sdc"]

# The workload runs at the grade's core period, so that the activity and
# the window are those of 1.25 GHz.
[power]
workload = "test=workload +period_ns=0.800"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Each SRAM is charged 2 mW on top of what the workload's activity gives it,
# so that the drop is taken with every macro at 2 mW or more.
macro_mw.fakeram_256x64 = 2.0

# The power run's window, at 800 ps, kept in the record beside the bench's
# own figures, which come from its default 889 ps clock.
[[goal]]
figure = "power_workload_ns"
value = "workload_ns"

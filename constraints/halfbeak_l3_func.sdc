# Halfbeak-REND three-lane engine at 1.125 GHz, functional mode (times in ps, loads in fF)

# Core period of the grade
# Clock-domain, reset and scan port bounds in both modes are one core period.
set core_period 889

source [file join [file dirname [info script]] halfbeak_func_mode.sdc]

# Offset copy
# The output stage's copy of OFFSET loads only while the stage is idle, and
# the assertion offset_copy_settles holds that no O3 result is present in
# the cycle after it changes, so every path from it into O4 has two cycles.
set_multicycle_path -setup 2 -from [get_cells {u_out_stage.offset_copy*}]
set_multicycle_path -hold 1 -from [get_cells {u_out_stage.offset_copy*}]

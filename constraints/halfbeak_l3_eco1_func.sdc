# Halfbeak-REND three-lane derivative with the clamp count (release 1.4), functional mode (times in ps, loads in fF)

source [file join [file dirname [info script]] halfbeak_l3_func.sdc]

# Offset copy
# The output stage's copy of OFFSET loads only while the stage is idle, and
# the assertion offset_copy_settles holds that no O3 result is present in
# the cycle after it changes, so every path from it into O4 has two cycles.
set_multicycle_path -setup 2 -from [get_cells {u_out_stage.offset_copy*}]
set_multicycle_path -hold 1 -from [get_cells {u_out_stage.offset_copy*}]

# Halfbeak-REND memory BIST revision of the lower-power four-lane engine at 1.125 GHz, scan shift mode (times in ps, loads in fF)

# Core period of the grade
# Clock-domain, reset and scan port bounds in both modes are one core period.
set core_period 889

source [file join [file dirname [info script]] halfbeak_shift_mode.sdc]

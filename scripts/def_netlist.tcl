# Verilog netlist of a placed or routed DEF, for the gate-level checks

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] kit_views.tcl]
read_kit_lefs $platform
read_def $::env(DEF_FILE)

# Cells without a signal function have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)

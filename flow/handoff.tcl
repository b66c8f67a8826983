# Abstract, constraints and timing views of the final database for chip integration

# Abstract
# Layers in use are blocked over the whole die, leaving the signal pins
# and the M9 supply straps as the only shapes the top can reach.
if {$::env(VIEW) eq "lef"} {
  read_db $::env(ODB_FILE)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

# One corner with the extracted parasitics
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Functional constraints
# Port budgets count from the registers' mean clock arrival, so the mode's
# own file is read with the tree built and written out resolved. The flow's
# copy is not handed over, as it also times the scan inputs for hold repair.
if {$::env(VIEW) eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEW_FILE)
  exit
}

# Timing model
# Each corner is written in a session of its own: with both corners
# loaded, the fast model takes the slow corner's clock-to-output times.
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_clock_min_period

set block_name [[ord::get_db_block] getName]
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $block_name $::env(VIEW_FILE)

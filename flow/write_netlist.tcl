# Netlist for the equivalence check, from the placed database or from the
# synthesized netlist. The scan outputs go, as the RTL ties them low and
# only the layout drives them; taps have no function.

if {[info exists ::env(ODB_FILE)]} {
  read_db $::env(ODB_FILE)
} else {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(VERILOG_FILE)
  link_design $::env(DESIGN_TOP)
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)

# Synthesis of the engine on the spare cells' masters alone, at the slow
# corner, for the metal-only patch; the Makefile passes the inputs in the
# environment

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# Libraries
# The first library sets the units (ps, fF), and the macros come last.
set lib_dir $platform/lib/NLDM
foreach vt {RVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty {*}$::env(MACRO_LIBS)

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef {*}$::env(MACRO_LEFS)
flow_source $platform/setRC.tcl

# Cells
# Only the masters that the spare islands hold, in RVT, beside the plain
# flop, the reset synchronizers' flop and the ties. The patch takes its new
# gates from this netlist.
set keep_masters {INVx1 INVx2 BUFx2 BUFx4 BUFx6f NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 AO22x1 AOI22x1
                  XOR2x1 XNOR2x1 DFFHQNx1 DFFASRHQNx1 ICGx1 TIEHIx1 TIELOx1}
set barred {}
foreach lib_cell [get_lib_cells */*_ASAP7_75t_R] {
  set name [get_property $lib_cell name]
  regsub {_ASAP7_75t_R$} $name {} base
  if {[lsearch -exact $keep_masters $base] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Design
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# Registers keep their names, contents and polarity, so that equivalence
# and the sign-off register check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt

# Asynchronous flops only in the reset synchronizers
set stray {}
foreach cell [get_cells -hierarchical *] {
  set lib_cell [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match DFFASRHQN* $lib_cell] && ![string match u_rst_sync_* [get_property $cell full_name]]} {
    lappend stray [get_property $cell full_name]
  }
}
if {[llength $stray] > 0} {
  puts stderr "ERROR: flops with an asynchronous reset outside the reset synchronizers: $stray"
  exit 1
}

write_netlist $out/$top.v

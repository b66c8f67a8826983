# Synthesis of the engine at the slow corner; the Makefile passes the inputs in the environment

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# Libraries
# The first library sets the units (ps, fF), and the macros come last.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty {*}$::env(MACRO_LIBS)

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef {*}$::env(MACRO_LEFS)
flow_source $platform/setRC.tcl

# Cells
# Thin cells crowd the pins, as in the platform's own list. Every flop must
# have a scan twin of the same polarity (DFFHQN to SDFH), so the Q-output
# flops and the latches stay out, and scan flops come in after the
# floorplan. Flops are RVT only. DFFASRHQN serves the reset synchronizers
# alone (checked below).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*
              DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*
              *DFF*_ASAP7_75t_L}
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

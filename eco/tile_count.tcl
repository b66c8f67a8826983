# Tile counter ECO on the recovered, routed database
#
# The patch adds the counter's cells and connections. This stage hangs the
# new clock cells on the leaves that the plan names, places the new cells in
# free sites beside the logic they join, repairs the new nets only and
# routes them. Every released cell keeps its place and master.

set platform $::env(PLATFORM_DIR)
set block_name halfbeak

source [file join [file dirname [info script]] .. scripts kit_views.tcl]
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set database [ord::get_db]

# Released cells and their places, to hold them to
set released {}
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set released [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set released_nets {}
set released_loads {}
foreach net [$block getNets] {
  lappend released_nets [$net getName]
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  dict set released_loads [string map {\\ {}} [$net getName]] $count
}

# Fill comes out, and goes back in the same cells
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fill_masters} {
    lappend fill_masters $master
  }
}
remove_fillers
puts "Fill cells removed: [llength $fill_masters] kinds"

# Global routing follows the netlist edits from here on
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Patch commands
proc odb_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [odb_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "net $name is not in the layout"
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [odb_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "instance $name is not in the layout"
}

set new_insts {}
set new_nets {}
set touched_nets {}

proc add_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name could not be created"
  }
  lappend new_nets $net
}

proc add_cell {name master_name pins} {
  global new_insts touched_nets
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [odb_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name could not be created"
  }
  foreach {pin net_name} $pins {
    if {$net_name eq ""} {
      continue
    }
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend touched_nets [$net getName]
  }
  lappend new_insts $inst
}

proc move_pin {inst_name pin net_name} {
  global touched_nets
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  lappend touched_nets [$old getName] [$net getName]
}

proc remove_cell {inst_name} {
  global touched_nets removed_cells
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

set removed_cells {}
source $::env(PATCH_FILE)
puts "Patch: [llength $new_insts] cells and [llength $new_nets] nets added, [llength $removed_cells] cells removed"
foreach name $removed_cells {
  dict unset released $name
}

# Clock cells
# The count's clock gate hangs on the leaf that clocks the register bus's
# response gate, and drives the count through a clock buffer of its own, as
# 32 clock pins on one gate would miss the clock slew limit. The tile pulse
# is registered on the output stage's port leaf, beside credit_return.
proc clock_net_of {inst_name} {
  set net [[[find_inst $inst_name] findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "$inst_name has no clock net"
  }
  return $net
}

proc move_clock {inst net} {
  global touched_nets
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $net
  lappend touched_nets [$net getName]
}

set csr_leaf [clock_net_of u_csr.u_response_gate.u_icg]
set port_leaf [clock_net_of {u_out_stage.credit_return$_SDFF_PP0_}]
set count_gate [find_inst u_csr.u_count_gate.u_icg]
move_clock $count_gate $csr_leaf
set gated_net [[$count_gate findITerm GCLK] getNet]

set buffer_master [$database findMaster $::env(COUNT_CLOCK_BUFFER)]
set clock_buffer [odb::dbInst_create $block $buffer_master u_csr.u_count_gate.clock_buffer]
lappend new_insts $clock_buffer
set count_clock [odb::dbNet_create $block u_csr.count_clock]
lappend touched_nets [$count_clock getName]
[$clock_buffer findITerm A] connect $gated_net
[$clock_buffer findITerm Y] connect $count_clock

set count_sinks 0
foreach inst $new_insts {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst getName] eq [$count_gate getName]} {
    continue
  }
  if {[$clock_pin getNet] eq $gated_net} {
    move_clock $inst $count_clock
    incr count_sinks
  } elseif {[[$clock_pin getNet] getName] eq "clk"} {
    move_clock $inst $port_leaf
    puts "[$inst getName] clocked from [$port_leaf getName]"
  }
}
foreach net [list $gated_net $count_clock] {
  $net setSigType CLOCK
}
puts "Count clock: [$count_gate getName] on [$csr_leaf getName], [$clock_buffer getName] to $count_sinks registers"
foreach inst $new_insts {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [[$clock_pin getNet] getName] eq "clk"} {
    error "[$inst getName] is still on the clock root"
  }
}
global_connect

# Places
# Each new cell starts at the middle of the placed pins that its nets join,
# repeated so that chains of new cells settle between their ends; clock
# nets pull nothing. The legalizer then moves only the new cells.
proc placed_neighbours {inst places with_clocks} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {!$with_clocks && [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set name [$neighbour getName]
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list $xs $ys]
}

set places {}
foreach name [dict keys $released] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  dict set places $name [list $x $y]
}
# The clock gate and buffer, which only clock nets join, follow their registers.
foreach with_clocks {0 1} {
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_insts {
      if {$with_clocks && [dict exists $places [$inst getName]] && $round == 0} {
        continue
      }
      lassign [placed_neighbours $inst $places $with_clocks] xs ys
      if {[llength $xs] == 0} {
        continue
      }
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      dict set places [$inst getName] [list $x $y]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    error "[$inst getName] joins no placed cell"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach name [dict keys $released] {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
foreach name [dict keys $released] {
  lassign [dict get $released $name] location master status
  set inst [$block findInst $name]
  $inst setPlacementStatus $status
}

# Electrical repair of the new nets
# Released nets and cells are kept from repair, so buffers and sizes change
# only on the new logic. Timing is left to sign-off's extraction: the
# released nets have their routed wires, which a placement estimate would
# misjudge by far more than the new paths need.
define_corners SS FF
foreach corner {SS FF} {
  foreach flavour {RVT LVT SLVT SRAM} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach name $released_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach name [dict keys $released] {
  [$block findInst $name] setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -verbose

# Timing of the new paths
# Only paths that end on new logic are repaired, at the flow's margins. The
# other data inputs of released registers and the outputs are left out for
# the repair, as their wires and slack are the released layout's, which a
# placement estimate would misjudge. The functional constraints time the
# scan hops' hold too. Sign-off times everything on the routed layout.
# Names are compared without their escapes, which the timer and the
# database write differently.
set released_set {}
foreach name $released_nets {
  dict set released_set [string map {\\ {}} $name] 1
}
set released_cells {}
foreach name [dict keys $released] {
  dict set released_cells [string map {\\ {}} $name] 1
}

proc released_inputs {} {
  global released_cells released_set
  set pins {}
  foreach cell [get_cells *] {
    if {![dict exists $released_cells [string map {\\ {}} [get_full_name $cell]]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [dict exists $released_set [string map {\\ {}} [get_full_name $net]]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc repair_new_paths {} {
  set excluded [released_inputs]
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set_false_path -to $excluded
  set_false_path -to [all_outputs]
  puts "Paths to [llength $excluded] released inputs and to the outputs left out of the repair"
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  report_worst_slack -max
  report_worst_slack -min
  unset_path_exceptions -to $excluded
  unset_path_exceptions -to [all_outputs]
}

repair_new_paths

foreach name [dict keys $released] {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
foreach name [dict keys $released] {
  lassign [dict get $released $name] location master status
  [$block findInst $name] setPlacementStatus $status
}

# Routing
# Wires of every net whose pins changed are taken up, so that the router
# routes them whole with the new ones.
proc route_nets {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  return $count
}

proc nets_of_new_cells {} {
  global released
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $released [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

set rerouted [lsort -unique [concat $touched_nets [nets_of_new_cells]]]
puts "Nets routed again: [route_nets $rerouted]"

# Rounds on the routed layout's own extraction
# The first repair went by placement estimates. Each further round extracts
# the routed layout, isolates the released nets that the new logic loads
# where their released paths have little to spare, and
# repairs the new paths on extracted wires; cells that the round adds or
# changes, and their nets, are placed and routed again.
proc new_cell_states {} {
  global released
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $released [$inst getName]] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $states
}

# A buffer at the driver takes the new loads of a released net, so that the
# released paths keep their load and wire. It is put in where the released
# paths through the net have less than the isolation margin to spare, and
# where a new load misses hold, since the released net itself cannot be
# padded.
proc isolate_new_loads {round} {
  global released_cells released_set released_loads
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ISOLATION_BUFFER)]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"
        || ![dict exists $released_set [string map {\\ {}} [$net getName]]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![dict exists $released_cells [string map {\\ {}} [[$iterm getInst] getName]]]} {
        lappend loads $iterm
      }
    }
    # A new cell that took over a released pin adds no load.
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    if {$driver eq "" || [llength $loads] == 0
        || $count <= [dict get $released_loads [string map {\\ {}} [$net getName]]]} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set hold_slack 1e9
    foreach iterm $loads {
      set load_pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$load_pin ne ""} {
        set hold_slack [expr {min($hold_slack, [get_property $load_pin slack_min])}]
      }
    }
    if {[get_property $pin slack_max] >= $::env(ISOLATION_SETUP_MARGIN) && $hold_slack >= $::env(HOLD_SLACK_MARGIN)} {
      continue
    }
    incr count
    set buffer [odb::dbInst_create $block $master eco1_isolate_${round}_$count]
    set output [odb::dbNet_create $block eco1_isolated_${round}_$count]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $net setDoNotTouch 1
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  global_connect
  return $count
}

define_process_corner -ext_model_index 0 X
foreach round {2 3} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(WORK_DIR) round_$round.spef]
  write_spef $spef
  read_spef $spef
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set before [new_cell_states]
  global_route -start_incremental
  puts "Round $round: [isolate_new_loads $round] released nets isolated from new loads"
  repair_new_paths
  foreach name [dict keys $released] {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  detailed_placement
  foreach name [dict keys $released] {
    lassign [dict get $released $name] location master status
    [$block findInst $name] setPlacementStatus $status
  }
  set changed {}
  set nets {}
  dict for {name state} [new_cell_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets [$net getName]
        }
      }
    }
  }
  puts "Round $round: [llength $changed] cells added or changed, nets routed again: [route_nets $nets]"
  set rerouted [lsort -unique [concat $rerouted $nets]]
}

# Released cells where they were
set moved 0
foreach name [dict keys $released] {
  lassign [dict get $released $name] location master status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "released cell $name is gone"
  }
  $inst setDoNotTouch 0
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
    puts "moved or changed: $name"
    incr moved
  }
}
foreach name $released_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
if {$moved > 0} {
  error "$moved released cells moved or changed master"
}

# Fill and supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr added
  }
}
puts "Cells added $added, removed [llength $removed_cells], released cells moved 0, nets routed again [llength $rerouted]"
write_db $::env(OUTPUT_ODB)

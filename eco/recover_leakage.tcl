# Leakage recovery on the closed, routed database
#
# Logic cells move to a higher Vt, largest saving first, wherever setup and
# hold keep the flow's margins in both modes at SS, TT and FF, timed on the
# extracted parasitics of the closed layout. The flavours share footprints
# and pins, so a swap moves nothing and leaves every wire in place.

set platform $::env(PLATFORM_DIR)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set corners {SS TT FF}
set modes {func shift}

# Database, views and parasitics
source [file join [file dirname [info script]] .. scripts kit_views.tcl]
read_db $::env(ODB_FILE)
foreach corner $corners {
  read_kit_libraries $platform $corner
  read_spef -name $corner [file join $::env(SPEF_DIR) $corner.spef]
}

proc corner_libraries {corner} {
  set names {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match "*_${corner}_*" $name] || $name eq "fakeram_256x64"} {
      lappend names $name
    }
  }
  return $names
}

# Spare cells
# With SPARE_CELLS, the cells of the floorplan's table stay as they are:
# they are RVT already, and a later metal-only change expects them where
# and as the table lists them. Every listed name must be in the design.
proc read_spare_cells {block} {
  if {![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS) eq ""} {
    return {}
  }
  set path $::env(SPARE_CELLS)
  set listed {}
  set header 0
  set line_number 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {!$header} {
      if {$line ne "name\tmaster\tisland\tx_um\ty_um\ttie_net"} {
        error "$path line $line_number: expected the header name, master, island, x_um, y_um, tie_net"
      }
      set header 1
    } elseif {[llength $fields] != 6 || "" in $fields || [dict exists $listed [lindex $fields 0]]
              || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
      error "$path line $line_number: expected a new instance name, master, island, x and y in um, and tie net"
    } else {
      dict set listed [lindex $fields 0] $line_number
    }
  }
  close $channel
  if {[dict size $listed] == 0} {
    error "$path lists no spare cells"
  }
  set spares {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $listed $name]} {
      dict set spares $name [[$inst getMaster] getName]
    }
  }
  dict for {name line_number} $listed {
    if {![dict exists $spares $name]} {
      error "spare cell $name ($path line $line_number) is not in the design"
    }
  }
  return $spares
}

set spare_cells [read_spare_cells [ord::get_db_block]]
set spare_reason "spare cell: off the clock tree and outside the scan chains"

proc is_spare {inst} {
  global spare_cells
  return [dict exists $spare_cells [string map {\\ {}} [get_full_name $inst]]]
}

# Modes and scenes
# The port budgets count from the built tree, as at sign-off.
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef $corner
  }
  read_sdc [file join $::env(SDC_DIR) $::env(SDC_PREFIX)_$mode.sdc]
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set leakage_scene [sta::find_scene func_TT]

set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
puts [format "Start: worst setup %.1f ps, worst hold %.1f ps over %d scenes" \
  $start_setup $start_hold [llength [sta::scenes]]]
if {$start_setup < $setup_margin} {
  error "the closed design has [format %.1f $start_setup] ps of setup slack, under the margin of $setup_margin ps"
}

# Flavours
# The same cell in another flavour must have the same size, pins, pin
# shapes and metal obstructions, or a swap would need new routing. Only the
# Vt implant layers may differ.
set block [ord::get_db_block]
set database [ord::get_db]

proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

array set flavour_rank {SL 0 L 1 R 2}
set checked_pairs {}

proc flavour_of {master_name} {
  if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} {
    return ""
  }
  return [list $base $flavour]
}

proc twin {master_name flavour} {
  global database checked_pairs
  lassign [flavour_of $master_name] base
  set name ${base}_ASAP7_75t_$flavour
  set master [$database findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  if {![dict exists $checked_pairs $master_name $name]} {
    if {[master_shapes [$database findMaster $master_name]] ne [master_shapes $master]} {
      error "$master_name and $name differ in size, pins or shapes"
    }
    dict set checked_pairs $master_name $name 1
  }
  return $name
}

# Candidates
# The clock network stays as built: its buffers keep their LVT, since the
# tree's latency sets the port budgets and the hold balance of every
# register, and the clock gates are RVT already.
proc on_clock_network {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $pin clocks] ne ""} {
      return 1
    }
  }
  return 0
}

# Cells that the flow keeps from repair (the scan enable tree of the
# 1.25 GHz grade, whose slew the functional timing does not see) stay too.
proc held_by_flow {inst} {
  return [[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]
}

set candidates {}
set clock_cells 0
set held_cells 0
foreach inst [get_cells *] {
  if {[is_spare $inst]} {
    continue
  }
  set master_name [get_property $inst ref_name]
  set flavour [lindex [flavour_of $master_name] 1]
  if {$flavour eq "" || $flavour eq "R" || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  if {[on_clock_network $inst]} {
    incr clock_cells
    continue
  }
  if {[held_by_flow $inst]} {
    incr held_cells
    continue
  }
  lappend candidates $inst
}
puts "Candidates: [llength $candidates] low-Vt logic cells; $clock_cells on the clock network\
  and $held_cells held by the flow stay"
if {[dict size $spare_cells] > 0} {
  puts "Spare cells: [dict size $spare_cells] listed cells stay as they are ($spare_reason)"
}

# Leakage at TT of each swap
# Taken once for each cell type, on its first instance.
proc leakage_of {inst} {
  global leakage_scene
  return [lindex [sta::instance_power $inst $leakage_scene] 2]
}

proc try_master {inst master_name} {
  replace_cell $inst $master_name
}

array set leakage {}
foreach inst $candidates {
  set master_name [get_property $inst ref_name]
  if {[info exists leakage($master_name)]} {
    continue
  }
  lassign [flavour_of $master_name] base flavour
  set leakage($master_name) [leakage_of $inst]
  foreach other {L R} {
    if {$flavour_rank($other) <= $flavour_rank($flavour)} {
      continue
    }
    set other_name [twin $master_name $other]
    if {$other_name eq ""} {
      continue
    }
    try_master $inst $other_name
    set leakage($other_name) [leakage_of $inst]
  }
  try_master $inst $master_name
}

set ranked {}
foreach inst $candidates {
  set master_name [get_property $inst ref_name]
  lassign [flavour_of $master_name] base flavour
  set rvt [twin $master_name R]
  if {$rvt eq ""} {
    continue
  }
  lappend ranked [list [expr {$leakage($master_name) - $leakage($rvt)}] [get_full_name $inst] $inst]
}
set ranked [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]]

# Hold guard
# A higher Vt slows the cell and changes its input load, so the hold slack
# of the cell's own pins and of the pins that drive it is kept at the margin,
# or where it was if that was less.
proc guard_pins {inst} {
  set pins [get_pins -of_objects $inst]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend pins $driver
    }
  }
  return $pins
}

proc hold_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    lappend slacks [get_full_name $pin] $slack
  }
  return $slacks
}

# Returns the first pin whose hold slack fell under its floor, or nothing.
# The pins' slack does not cover every scene, so a layout that starts
# below the margin (the lower-power revision's, whose hold is repaired to
# sign-off's needs) sets GLOBAL_HOLD_GUARD and has each swap hold the worst
# hold slack of all scenes as well.
set global_hold_guard [expr {[info exists ::env(GLOBAL_HOLD_GUARD)] && $::env(GLOBAL_HOLD_GUARD)}]
proc hold_loss {before} {
  global hold_margin
  dict for {name slack} $before {
    set now [get_property [get_pins $name] slack_min]
    if {$now < min($hold_margin, $slack)} {
      return [list $name $now]
    }
  }
  return ""
}

# Swaps
set swaps {}
set held {}
set saved 0.0
foreach entry $ranked {
  lassign $entry saving name inst
  set master_name [get_property $inst ref_name]
  lassign [flavour_of $master_name] base flavour
  set targets [list [twin $master_name R]]
  if {$flavour eq "SL"} {
    lappend targets [twin $master_name L]
  }
  set pins [guard_pins $inst]
  set before [hold_slacks $pins]
  set taken ""
  foreach target $targets {
    try_master $inst $target
    set setup [worst_slack -max]
    set loss [expr {$setup >= $setup_margin ? [hold_loss $before] : ""}]
    if {$global_hold_guard && $setup >= $setup_margin && $loss eq ""} {
      set worst_hold [worst_slack -min]
      if {$worst_hold < min($hold_margin, $start_hold)} {
        set loss [list worst $worst_hold]
      }
    }
    if {$setup >= $setup_margin && $loss eq ""} {
      set taken $target
      break
    }
    if {$setup < $setup_margin} {
      set refused($name) [format "setup\t%.1f" $setup]
    } else {
      set refused($name) [format "hold\t%.1f" [lindex $loss 1]]
    }
    try_master $inst $master_name
  }
  if {$taken eq ""} {
    lappend held $inst
    continue
  }
  if {$taken eq [lindex $targets 0]} {
    unset -nocomplain refused($name)
  }
  set saved [expr {$saved + $leakage($master_name) - $leakage($taken)}]
  lappend swaps [list $name $master_name $taken]
}

set end_setup [worst_slack -max]
set end_hold [worst_slack -min]
puts [format "Swapped %d of %d cells, %.3f uW saved at TT; worst setup %.1f ps, worst hold %.1f ps" \
  [llength $swaps] [llength $ranked] [expr {$saved * 1e6}] $end_setup $end_hold]
if {$end_setup < $setup_margin || $end_hold < min($hold_margin, $start_hold)} {
  error "recovery left setup at [format %.1f $end_setup] ps or hold at [format %.1f $end_hold] ps"
}

# Electrical limits
# A weaker cell drives a slower edge, so slew, load and fanout are checked
# once more against the libraries and the constraints.
set electrical_report [file rootname $::env(RECORD_FILE)]_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_report
set channel [open $electrical_report]
set violations [string trim [read $channel]]
close $channel
if {$violations ne ""} {
  error "recovery broke an electrical limit:\n$violations"
}

# Record
# Every swap, then each low-Vt cell that stays: the check that refused its
# swap with the slack the swap would have left, and the worst setup path
# through it now, by its endpoint.
proc register_group {pin_name} {
  regsub {/[^/]+$} $pin_name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[\d+\]$} $name {} name
  return $name
}

set record [open $::env(RECORD_FILE) w]
puts $record "# Leakage recovery swaps and the low-Vt cells kept, written by eco/recover_leakage.tcl"
puts $record "kind\tinstance\tcell\tnew_cell\trefused_by\tslack_after_swap_ps\tsetup_slack_ps\tendpoint_group"
foreach swap $swaps {
  lassign $swap name from to
  puts $record "swap\t$name\t$from\t$to\t\t\t\t"
}
foreach inst [get_cells *] {
  set master_name [get_property $inst ref_name]
  set flavour [lindex [flavour_of $master_name] 1]
  if {$flavour eq "" || $flavour eq "R" || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] || [is_spare $inst]} {
    continue
  }
  set name [get_full_name $inst]
  set kind [expr {[on_clock_network $inst] ? "clock" : [held_by_flow $inst] ? "held" : "kept"}]
  set refusal "\t"
  if {[info exists refused($name)]} {
    set refusal $refused($name)
  }
  set slack ""
  set group ""
  if {$kind eq "kept"} {
    set pins [get_pins -of_objects $inst -filter "direction == output"]
    set path [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1] 0]
    if {$path ne ""} {
      set slack [format %.1f [get_property $path slack]]
      set group [register_group [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $record "$kind\t$name\t$master_name\t\t$refusal\t$slack\t$group"
}
close $record

# Spare cells unchanged
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $spare_cells $name] && [[$inst getMaster] getName] ne [dict get $spare_cells $name]} {
    error "spare cell $name changed from [dict get $spare_cells $name] to [[$inst getMaster] getName]"
  }
}

write_db $::env(OUTPUT_ODB)

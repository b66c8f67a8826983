# Clock insertion delay and skew by group of sinks, one corner a session

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set def_file $::env(DEF_FILE)

# Layout and the corner's timing views
source [file join [file dirname [info script]] kit_views.tcl]
read_kit_lefs $platform
read_kit_libraries $platform $corner
read_def $def_file

# Spare cells
# With SPARE_CELLS, the floorplan's table names them, or the routed table
# with a state column. Free ones have their clock pins tied low, so they
# are no sinks of the tree and are left out. Used flops and clock gates are
# sinks of their own group. Every listed name must be in the design.
proc read_spare_cells {block} {
  if {![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS) eq ""} {
    return {{} {}}
  }
  set path $::env(SPARE_CELLS)
  set columns "name\tmaster\tisland\tx_um\ty_um\ttie_net"
  set listed {}
  set header ""
  set line_number 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      if {$line ne $columns && $line ne "$columns\tstate"} {
        error "$path line $line_number: expected the header name, master, island, x_um, y_um, tie_net\
          and an optional state"
      }
      set header $line
    } elseif {[llength $fields] != [llength [split $header \t]] || "" in $fields
              || [dict exists $listed [lindex $fields 0]]
              || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]
              || ([llength $fields] == 7 && [lindex $fields 6] ni {used free})} {
      error "$path line $line_number: expected a new instance name, master, island, x and y in um, tie net\
        and, where the header has it, used or free"
    } else {
      set state [expr {[llength $fields] == 7 ? [lindex $fields 6] : "free"}]
      dict set listed [lindex $fields 0] [list $line_number $state]
    }
  }
  close $channel
  if {[dict size $listed] == 0} {
    error "$path lists no spare cells"
  }
  set free {}
  set used {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $listed $name]} {
      if {[lindex [dict get $listed $name] 1] eq "used"} {
        dict set used $name [[$inst getMaster] getName]
      } else {
        dict set free $name [[$inst getMaster] getName]
      }
    }
  }
  dict for {name entry} $listed {
    if {![dict exists $free $name] && ![dict exists $used $name]} {
      error "spare cell $name ($path line [lindex $entry 0]) is not in the design"
    }
  }
  return [list $free $used]
}

lassign [read_spare_cells [ord::get_db_block]] spare_cells used_spares
set spare_reason "spare cell: off the clock tree and outside the scan chains"

# The tree's own delays are reported, so the derates for OCV are taken off.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics $::env(SPEF_FILE)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Pin arrivals crash on a graph that has not been timed, so time it first.
sta::find_timing

# Port registers
# Registers that capture from or launch to a port with a budget
set port_registers {}
foreach port [get_ports {edge_* pix_* apb_*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Groups of sinks
proc groups_of {name master} {
  global port_registers
  if {$master eq "fakeram_256x64"} {
    return [list macros]
  }
  switch -regexp -matchvar match -- $name {
    {^g_lane\[(\d)\]\.} { set groups [list "lane [lindex $match 1]"] }
    {^(u_edge_in|u_sequencer|u_edge_buf_\d)\.} { set groups [list "west strip"] }
    {^u_out_stage\.} { set groups [list "east strip"] }
    {^(u_csr|u_apb_if)\.} { set groups [list "CSR/APB"] }
    {^u_mbist\.} { set groups [list "memory BIST"] }
    {^u_rst_sync_} { set groups [list "reset synchronizers"] }
    default { error "sink $name belongs to no group" }
  }
  if {[dict exists $port_registers $name]} {
    lappend groups "port registers"
  }

  # Sinks of the tile counter (release 1.2), and the read data registers
  # on the leaf that also clocks the counter's gate
  if {[regexp {^(u_csr\.tile_count|u_csr\.count_selected|u_out_stage\.tile_sent)} $name]} {
    lappend groups "tile counter"
  }
  if {[regexp {^u_csr\.rdata} $name]} {
    lappend groups "CSR read data"
  }
  return [concat $groups [list "all registers"]]
}

# Arrivals
# Used spare flops are kept out of the units' groups, and are measured
# against all registers in a group that holds both.
proc add_arrival {pin groups} {
  global order arrivals
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {$arrival eq "" || [llength $clocks] != 1} {
    error "[get_full_name $pin] has no single propagated clock"
  }
  set clock [get_name [lindex $clocks 0]]
  foreach group $groups {
    set key [list $group $clock]
    if {![info exists arrivals($key)]} {
      lappend order $key
    }
    lappend arrivals($key) $arrival
  }
}

set order {}
set spare_pins 0
set used_flops 0
set together [expr {[dict size $used_spares] > 0 ? [list "all with used spares"] : {}}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set bare [string map {\\ {}} $name]
  if {[dict exists $spare_cells $bare]} {
    incr spare_pins
    continue
  }
  if {[dict exists $used_spares $bare]} {
    add_arrival $pin [concat [list "used spares"] $together]
    incr used_flops
    continue
  }
  set groups [groups_of $name [get_property $inst ref_name]]
  add_arrival $pin [expr {"all registers" in $groups ? [concat $groups $together] : $groups}]
}

# Clock gates of the macros, each at its early tap
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if {[string match ICG* [get_property $inst ref_name]]
      && [regexp {(u_macro_gate|u_even_macro_gate|u_odd_macro_gate|u_edge_buf_gate_\d)\.u_icg$} $name]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        add_arrival $pin {"macro clock gates"}
      }
    }
  }
}

set used_gates 0
dict for {name master} $used_spares {
  if {[string match ICG* $master]} {
    add_arrival [get_pins $name/CLK] {"used spare gates"}
    incr used_gates
  }
}

# Table
set report [open $::env(CLOCK_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "Clock arrival at the sinks, $corner corner, rising edge, no derates"
  puts $channel "Database $def_file, parasitics $parasitics"
  if {[dict size $spare_cells] > 0} {
    puts $channel "Spare cells: $spare_pins clock pins of [dict size $spare_cells] listed cells left out\
      ($spare_reason)"
  }
  if {[dict size $used_spares] > 0} {
    puts $channel "Used spare cells: $used_flops flops and $used_gates clock gates of [dict size $used_spares]\
      used cells, apart from the units"
  }
  puts $channel [format "%-20s %-5s %6s %9s %9s %9s %9s" group clock sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  foreach key [lsort -dictionary -index 0 $order] {
    lassign $key group clock
    set values [lsort -real $arrivals($key)]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-20s %-5s %6d %9.1f %9.1f %9.1f %9.1f" $group $clock [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}
close $report

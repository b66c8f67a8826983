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
# With SPARE_CELLS, the floorplan's table names them. Their clock pins are
# tied low, so they are no sinks of the tree and are left out. Every listed
# name must be in the design.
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
set order {}
set spare_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {[dict exists $spare_cells [string map {\\ {}} $name]]} {
    incr spare_pins
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {$arrival eq "" || [llength $clocks] != 1} {
    error "[get_full_name $pin] has no single propagated clock"
  }
  set clock [get_name [lindex $clocks 0]]
  foreach group [groups_of $name [get_property $inst ref_name]] {
    set key [list $group $clock]
    if {![info exists arrivals($key)]} {
      lappend order $key
    }
    lappend arrivals($key) $arrival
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

# Timing report and checks after global placement
# Any failure here stops the flow.

set block [ord::get_db_block]
set failures {}

# Spare cells
# With SPARE_CELLS, the floorplan's table names them. Their clock pins are
# tied low and they stay off the chains, so the clock and scan checks leave
# them out. Every listed name must be in the design.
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

set spare_cells [read_spare_cells $block]
set spare_reason "spare cell: off the clock tree and outside the scan chains"
set spare_pins 0
set spare_endpoints 0
set spare_flops 0

# Timing
# Parasitics are estimated from the global placement; the report is taken
# at the slow corner.
set report $::env(REPORTS_DIR)/place_timing.rpt
set summary [open $report w]
puts $summary "Setup after global placement, slow corner, estimated parasitics"
puts $summary [format "%-14s %12s %12s %10s" "Clock" "Worst (ps)" "TNS (ps)" "Failing"]
foreach clock_name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst [find_timing_paths -path_group $clock_name -path_delay max -corner slow -sort_by_slack]
  if {[llength $worst] == 0} {
    continue
  }
  set failing [find_timing_paths -path_group $clock_name -path_delay max -corner slow \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0
  foreach path_end $failing {
    set tns [expr {$tns + [$path_end slack]}]
  }
  puts $summary [format "%-14s %12.1f %12.1f %10d" $clock_name \
    [expr {[[lindex $worst 0] slack] * 1e12}] [expr {$tns * 1e12}] [llength $failing]]
}
puts $summary "All groups, the delay limits on crossings and resets included:"
close $summary
report_tns -max >> $report
report_wns -max >> $report
report_worst_slack -max >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report

# Worst slack of each register group, which names its pipeline stage
set worst_by_group {}
foreach path_end [find_timing_paths -path_group clk -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_full_name [$path_end pin]]
  regsub {\[\d+\]\$_[^/]*/\w+$} $pin {} group
  regsub {\$_[^/]*/\w+$} $group {} group
  regsub {\[\d+\]} $group {[*]} group
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $worst_by_group $group] || $slack < [dict get $worst_by_group $group]} {
    dict set worst_by_group $group $slack
  }
}
set summary [open $report a]
puts $summary "\nWorst setup slack (ps) by register group, clk"
foreach {group slack} [lsort -stride 2 -index 1 -real $worst_by_group] {
  puts $summary [format "%9.1f  %s" $slack $group]
}
close $summary
puts "Placement timing in $report"

# Constraints
# Every endpoint must be timed and every register clocked.
if {[dict size $spare_cells] == 0} {
  with_output_to_variable setup_log {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  }
} else {
  with_output_to_variable setup_log {
    check_setup -verbose -multiple_clock -loops -generated_clocks
  }

  # Unclocked pins of the spare cells are dropped from the list; any
  # other pin or message is kept as a warning.
  with_output_to_variable clock_log {
    check_setup -verbose -no_clock
  }
  set unclocked {}
  foreach line [split $clock_log "\n"] {
    if {[regexp {^\s+(\S+)/[^/\s]+$} $line -> inst_name]} {
      if {[dict exists $spare_cells [string map {\\ {}} $inst_name]]} {
        incr spare_pins
      } else {
        lappend unclocked [string trim $line]
      }
    } elseif {[string trim $line] ne ""
              && ![regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $line]} {
      append setup_log "$line\n"
    }
  }
  if {[llength $unclocked] > 0} {
    append setup_log "Warning: [llength $unclocked] unclocked register/latch pins besides the spare cells'\n  "
    append setup_log [join $unclocked "\n  "] "\n"
  }
}
if {[regexp {Warning} $setup_log]} {
  puts $setup_log
  lappend failures "check_setup found gaps in the constraints"
}

# check_setup also lists endpoints that only a set_max_delay times, such
# as the scan inputs in functional mode; an endpoint fails only if no
# path to it is timed.
with_output_to_variable endpoint_log {
  check_setup -verbose -unconstrained_endpoints
}
set untimed {}
foreach line [split $endpoint_log "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    continue
  }
  if {[regexp {^(.+)/[^/]+$} $pin_name -> inst_name] && [dict exists $spare_cells [string map {\\ {}} $inst_name]]} {
    incr spare_endpoints
    continue
  }
  set endpoint [get_pins -quiet $pin_name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports $pin_name]
  }
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend untimed $pin_name
  }
}
if {[llength $untimed] > 0} {
  puts "Untimed endpoints: $untimed"
  lappend failures "[llength $untimed] endpoints are not timed"
}

# A constraint that matches nothing is only a warning when it is read, so
# the constraints are read once more and any warning fails.
with_output_to_variable sdc_log {
  read_sdc $::env(CONSTRAINTS_SDC)
}
if {[regexp {WARNING} $sdc_log]} {
  puts $sdc_log
  lappend failures "reading $::env(CONSTRAINTS_SDC) gave warnings"
}

# Macros
# Fixed, inside the core, on the row grid, in an orientation that keeps
# their M4 pins along M4, and clear of each other's halos.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0
      || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    lappend failures "macro $name is off the row grid"
  }
  set halo [$inst getHalo]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] - [$halo xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] + [$halo xMax]
        && [$box yMin] - [$halo yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] + [$halo yMax]} {
      lappend failures "macro $name overlaps [$other getName] or its halo"
    }
  }
}

# Supplies
# Every supply pin of every instance is on a supply net.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "Unconnected supply: [$inst getName] [[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are not on a supply net"
}

# Scan
# Only the reset synchronizers keep flops without a scan form, and every
# scan flop has its scan input and takes scan_en through buffers and an
# even number of inverters.
proc driving_port {net} {
  set inverted 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    switch -glob [[$driver getMaster] getName] {
      BUF*    { }
      INV*    { set inverted [expr {!$inverted}] }
      default { return "" }
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || $inverted} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $spare_cells [string map {\\ {}} $name]]} {
    if {[regexp {^(DFF|SDF)} $master]} {
      incr spare_flops
    }
    continue
  }
  if {[string match DFF* $master] && !([string match DFFASRHQN* $master] && [string match u_rst_sync_* $name])} {
    lappend failures "flop $name ($master) is outside the scan chains"
  } elseif {[string match SDF* $master]} {
    set enable_net [[$inst findITerm SE] getNet]
    if {[driving_port $enable_net] ne "scan_en" || [[$inst findITerm SI] getNet] eq "NULL"} {
      set drivers [lmap iterm [$enable_net getITerms] {
        expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
      }]
      lappend failures "scan flop $name is not stitched (SE on [$enable_net getName], driven by $drivers)"
    }
  }
}

if {[dict size $spare_cells] > 0} {
  puts "Spare cells: $spare_pins unclocked pins, $spare_endpoints untimed endpoints and $spare_flops flops of\
    [dict size $spare_cells] listed cells left out of the clock and scan checks ($spare_reason)"
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  error "[llength $failures] placement checks failed"
}
puts "Placement checks passed"

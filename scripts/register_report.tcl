# Clock gating and scan coverage of every register, from a placed or routed DEF

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)
set chain_file $::env(SCAN_CHAINS)
set reasons_file $::env(REGISTER_REASONS)

# Layout and typical-corner views
source [file join [file dirname [info script]] kit_views.tcl]
read_kit_lefs $platform
read_kit_libraries $platform TT
read_def $def_file

# Spare cells
# With SPARE_CELLS, the floorplan's table names them, or the routed table
# with a state column. Free ones have their clock pins tied low and stay off
# the chains, so their flops and clock gates are a group of their own,
# outside the units' counts. Used flops are registers like any other, in a
# unit of their own. Every listed name must be in the design.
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
set spare_flops [dict filter $spare_cells script {name master} {regexp {^(DFF|SDF)} $master}]
set spare_gates [dict filter $spare_cells value ICG*]
set used_flops [dict filter $used_spares script {name master} {regexp {^(DFF|SDF)} $master}]
set used_gates [dict filter $used_spares value ICG*]

# Reasons
set reasons {}
set channel [open $reasons_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  lassign $fields pattern kind reason
  if {[llength $fields] != 3 || $pattern eq "" || $kind ni {ungated unchained} || [string trim $reason] eq ""} {
    error "$reasons_file line $line_number: expected a pattern, ungated or unchained, and a reason"
  }
  lappend reasons $fields
}
close $channel

proc reason_for {name kind} {
  global reasons used_pattern
  foreach entry $reasons {
    lassign $entry pattern entry_kind reason
    if {$entry_kind eq $kind && [string match $pattern $name]} {
      set used_pattern($kind,$pattern) 1
      return $reason
    }
  }
  return ""
}

# Units by instance name
proc unit_of {name} {
  switch -regexp -matchvar match -- $name {
    {^g_lane\[(\d+)\]\.} { return "lane [lindex $match 1]" }
    {^(u_edge_in|u_sequencer|u_out_stage|u_csr|u_apb_if|u_mbist)\.} { return [lindex $match 1] }
    {^u_edge_buf(?:_gate)?_(\d+)\.} { return "u_edge_buf_[lindex $match 1]" }
    {^u_rst_sync_} { return "reset synchronizers" }
  }
  error "$name belongs to no unit"
}

# Clock sources
# A clock net is followed back through buffers, inverters and clock gates
# to its port. Any other driver stops the check, as the sink's gating is
# then unknown. The step count guards against a loop of inverters.
proc clock_source {net} {
  global source_of_net
  if {[info exists source_of_net($net)]} {
    return $source_of_net($net)
  }
  set start $net
  set gated 0
  for {set step 0} {$step < 100} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      if {$port ni {clk pclk}} {
        error "clock net [$start getName] comes from port $port"
      }
      set source_of_net($start) [list $port $gated]
      return $source_of_net($start)
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match ICGx*_ASAP7_75t_* $master] && $pin eq "GCLK"} {
      set gated 1
      set input CLK
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set input A
    } else {
      error "clock net [$net getName] is driven by [$inst getName]/$pin ($master)"
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$input on the clock path is unconnected"
    }
  }
  error "clock net [$start getName] reaches no port in 100 cells"
}

# Registers
# The macros count as registers in the timing views and are kept apart.
# With a spare-cell table, a flop whose clock cannot be traced is a failure
# that names it, as it may be a spare cell that the table leaves out.
set failures {}
set flops {}
set untraced {}
foreach inst [all_registers -edge_triggered] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {$master eq "fakeram_256x64" || [dict exists $spare_cells [string map {\\ {}} $name]]} {
    continue
  }
  set iterm [[sta::sta_to_db_inst $inst] findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name ($master) has no connected CLK pin"
  }
  if {[catch {clock_source [$iterm getNet]} source]} {
    if {[dict size $spare_cells] == 0} {
      error $source
    }
    lappend failures "REGISTER REPORT FAIL: flop $name ($master) is not in the spare-cell table, and its clock\
      trace stops: $source"
    dict set untraced $name 1
    continue
  }
  lassign $source clock gated
  set unit [expr {[dict exists $used_flops [string map {\\ {}} $name]] ? "used spares" : [unit_of $name]}]
  dict set flops $name [dict create master $master unit $unit clock $clock gated $gated]
}
if {[dict size $flops] == 0} {
  error "no flops in $def_file"
}

# Every flop master of the layout must be among the registers.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $spare_cells $name] || [dict exists $untraced $name]} {
      continue
    }
    if {![dict exists $flops $name]} {
      error "$name ($master) is not an edge-triggered register in the timing views"
    }
  }
}

# Macro clock pins
set macros {}
foreach inst [get_cells -filter "ref_name == fakeram_256x64" *] {
  set name [get_full_name $inst]
  set iterm [[sta::sta_to_db_inst $inst] findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro $name has no connected clk pin"
  }
  lassign [clock_source [$iterm getNet]] clock gated
  dict set macros $name [dict create unit [unit_of $name] clock $clock gated $gated]
}
if {[dict size $macros] == 0} {
  error "no fakeram_256x64 macros in $def_file"
}

# Gating counts
proc tally {sinks} {
  set counts {}
  dict for {name sink} $sinks {
    set clock [dict get $sink clock]
    set gated [dict get $sink gated]
    foreach key [list [list [dict get $sink unit] $clock] [list total $clock] [list total all]] {
      if {![dict exists $counts $key]} {
        dict set counts $key [dict create sinks 0 gated 0]
      }
      dict set counts $key sinks [expr {[dict get $counts $key sinks] + 1}]
      dict set counts $key gated [expr {[dict get $counts $key gated] + $gated}]
    }
  }
  return $counts
}

proc gating_rows {counts} {
  set units [lsort -dictionary -index 0 [lsort -index 1 [lmap key [dict keys $counts] {
    if {[lindex $key 0] eq "total"} continue
    set key
  }]]]
  set totals [lsort -index 1 [lmap key [dict keys $counts] {
    if {[lindex $key 0] ne "total" || [lindex $key 1] eq "all"} continue
    set key
  }]]
  set rows {}
  foreach key [concat $units $totals [list {total all}]] {
    lassign $key unit clock
    set sinks [dict get $counts $key sinks]
    set gated [dict get $counts $key gated]
    lappend rows [format "%-20s %-5s %7d %7d %7.1f%%" $unit $clock $sinks $gated [expr {100.0 * $gated / $sinks}]]
  }
  return $rows
}

# Ungated flops
set ungated {}
dict for {name flop} $flops {
  if {[dict get $flop gated]} {
    continue
  }
  set reason [reason_for $name ungated]
  if {$reason eq ""} {
    lappend failures "REGISTER REPORT FAIL: ungated flop $name has no listed reason"
  }
  lappend ungated [list $name [dict get $flop clock] $reason]
}

# Chains
set chains {}
set channel [open $chain_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string match #* $line] || [string match chain\t* $line]} {
    continue
  }
  set fields [split $line \t]
  lassign $fields chain domain scan_in scan_out position name
  if {[llength $fields] != 6 || ![string is digit -strict $chain] || ![string is digit -strict $position]} {
    error "$chain_file line $line_number: expected chain, domain, scan_in, scan_out, position and flop"
  }
  dict lappend chains $chain $position
  if {![dict exists $flops $name]} {
    lappend failures "REGISTER REPORT FAIL: chained flop $name is not a flop of the layout"
    continue
  }
  if {![string match SDFH* [dict get $flops $name master]]} {
    lappend failures "REGISTER REPORT FAIL: chained flop $name is a [dict get $flops $name master], not a scan flop"
  }
  if {[dict get $flops $name clock] ne $domain} {
    lappend failures "REGISTER REPORT FAIL: flop $name on a $domain chain is clocked from [dict get $flops $name clock]"
  }
  if {[info exists chain_of($name)]} {
    lappend failures "REGISTER REPORT FAIL: flop $name is listed on chains $chain_of($name) and $chain"
  }
  set chain_of($name) $chain
}
close $channel
if {[dict size $chains] == 0} {
  error "no chains in $chain_file"
}

set chain_limit 500
set longest 0
foreach chain [lsort -integer [dict keys $chains]] {
  set positions [lsort -integer [dict get $chains $chain]]
  set length [llength $positions]
  set expected {}
  for {set position 0} {$position < $length} {incr position} {
    lappend expected $position
  }
  if {$positions ne $expected} {
    lappend failures "REGISTER REPORT FAIL: chain $chain has missing or repeated positions"
  }
  if {$length > $chain_limit} {
    lappend failures "REGISTER REPORT FAIL: chain $chain holds $length flops, more than $chain_limit"
  }
  set longest [expr {max($longest, $length)}]
}

# Scan counts
set unchained {}
dict for {name flop} $flops {
  set unit [dict get $flop unit]
  if {![info exists on_chains($unit)]} {
    set on_chains($unit) 0
    set off_chains($unit) 0
  }
  if {[info exists chain_of($name)]} {
    incr on_chains($unit)
    continue
  }
  incr off_chains($unit)
  set reason [reason_for $name unchained]
  if {$reason eq ""} {
    lappend failures "REGISTER REPORT FAIL: unchained flop $name has no listed reason"
  }
  lappend unchained [list $name $reason]
}

# Reasons that no flop uses
set unused {}
foreach entry $reasons {
  lassign $entry pattern kind
  if {![info exists used_pattern($kind,$pattern)]} {
    lappend unused "$kind $pattern"
  }
}

# Report
set report [open $::env(REGISTER_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "Registers of $def_file"
  puts $channel "Chains from $chain_file, reasons from $reasons_file"
  puts $channel ""
  puts $channel "Clock gating of the flops"
  puts $channel [format "%-20s %-5s %7s %7s %8s" unit clock flops gated share]
  foreach row [gating_rows [tally $flops]] {
    puts $channel $row
  }
  puts $channel ""
  puts $channel "Clock gating of the macro clock pins"
  puts $channel [format "%-20s %-5s %7s %7s %8s" unit clock pins gated share]
  foreach row [gating_rows [tally $macros]] {
    puts $channel $row
  }
  puts $channel ""
  puts $channel "Ungated flops ([llength $ungated])"
  foreach entry [lsort -dictionary -index 0 $ungated] {
    lassign $entry name clock reason
    puts $channel [format "  %-44s %-5s %s" $name $clock [expr {$reason eq "" ? "(no reason)" : $reason}]]
  }
  puts $channel ""
  puts $channel "Scan: [dict size $chains] chains, longest $longest flops (limit $chain_limit)"
  puts $channel [format "%-20s %7s %9s %9s" unit flops "on chains" "off chains"]
  foreach unit [lsort -dictionary [array names on_chains]] {
    puts $channel [format "%-20s %7d %9d %9d" $unit [expr {$on_chains($unit) + $off_chains($unit)}] \
      $on_chains($unit) $off_chains($unit)]
  }
  set on_total [tcl::mathop::+ {*}[lmap unit [array names on_chains] {set on_chains($unit)}]]
  set off_total [tcl::mathop::+ {*}[lmap unit [array names off_chains] {set off_chains($unit)}]]
  puts $channel [format "%-20s %7d %9d %9d" total [expr {$on_total + $off_total}] $on_total $off_total]
  puts $channel ""
  puts $channel "Flops off the chains ([llength $unchained])"
  foreach entry [lsort -dictionary -index 0 $unchained] {
    lassign $entry name reason
    puts $channel [format "  %-44s %s" $name [expr {$reason eq "" ? "(no reason)" : $reason}]]
  }
  if {[dict size $used_spares] > 0} {
    puts $channel ""
    puts $channel "Used spare cells, as the unit used spares"
    puts $channel "  flops [dict size $used_flops], clock gates [dict size $used_gates]"
    foreach name [lsort -dictionary [dict keys [dict merge $used_flops $used_gates]]] {
      puts $channel [format "  %-44s %s" $name [dict get $used_spares $name]]
    }
  }
  if {[dict size $spare_cells] > 0} {
    puts $channel ""
    puts $channel "Spare cells, apart from the units ($spare_reason)"
    puts $channel "  flops [dict size $spare_flops], clock gates [dict size $spare_gates]"
    foreach name [lsort -dictionary [dict keys [dict merge $spare_flops $spare_gates]]] {
      puts $channel [format "  %-44s %s" $name [dict get $spare_cells $name]]
    }
  }
  if {[llength $unused] > 0} {
    puts $channel ""
    puts $channel "Reasons that match no flop"
    foreach entry $unused {
      puts $channel "  $entry"
    }
  }
  puts $channel ""
  foreach failure $failures {
    puts $channel $failure
  }
  if {[llength $failures] == 0 && [dict size $spare_cells] == 0} {
    puts $channel "REGISTER REPORT PASS: [dict size $flops] flops, [llength $ungated] ungated and\
      [llength $unchained] off the chains, each with its reason"
  } elseif {[llength $failures] == 0 && [dict size $used_spares] == 0} {
    puts $channel "REGISTER REPORT PASS: [dict size $flops] flops, [llength $ungated] ungated and\
      [llength $unchained] off the chains, each with its reason, and the spare cells apart (flops\
      [dict size $spare_flops], clock gates [dict size $spare_gates])"
  } elseif {[llength $failures] == 0} {
    puts $channel "REGISTER REPORT PASS: [dict size $flops] flops, [llength $ungated] ungated and\
      [llength $unchained] off the chains, each with its reason, used spare flops [dict size $used_flops]\
      among them, and the free spare cells apart (flops [dict size $spare_flops], clock gates\
      [dict size $spare_gates])"
  }
}
close $report

if {[llength $failures] > 0} {
  error "[llength $failures] register report failures"
}

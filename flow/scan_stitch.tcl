# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX_FLOPS)

# Spare cells
# With SPARE_CELLS, the floorplan's table names them. Their clock pins are
# tied low, so a trace from them would end at a tie cell. Every listed name
# must be in the design.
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

# First placement
# The pins are placed with the floorplan, so the flow's own placement
# without pins is skipped, and the flops get their places here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# Clock domains
# Each scan flop is traced from its clock pin through buffers, inverters
# and clock gates back to a clock port.
proc clock_port {net} {
  global clock_of_net
  set start $net
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  set port ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*    { set net [[$inst findITerm CLK] getNet] }
      BUF*    { set net [[$inst findITerm A] getNet] }
      INV*    { set net [[$inst findITerm A] getNet] }
      default { break }
    }
  }
  set clock_of_net($start) $port
  return $port
}

array set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $spare_cells [string map {\\ {}} [$inst getName]]]} {
    incr spare_flops
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "Scan flop [$inst getName] has no clock port"
  }
  lappend flops($domain) $inst
}
if {[dict size $spare_cells] > 0} {
  set spare_gates [llength [lsearch -all [dict values $spare_cells] ICG*]]
  puts "Spare cells: $spare_flops flops and $spare_gates clock gates left out of the chains ($spare_reason)"
}

# Chains per domain
# Every domain gets chains of its own. The domain with most flops takes the
# chains that the others leave, so it comes first and the others follow
# (with clk and pclk, chains 0 to 14 and chain 15).
set domains [lmap entry [lsort -integer -decreasing -index 0 \
  [lmap domain [array names flops] {list [llength $flops($domain)] $domain}]] {lindex $entry 1}]
set main_domain [lindex $domains 0]
set chains_left $chain_count
foreach domain [lrange $domains 1 end] {
  set chains_of($domain) [expr {([llength $flops($domain)] + $chain_limit - 1) / $chain_limit}]
  incr chains_left -$chains_of($domain)
}
set chains_of($main_domain) $chains_left
if {$chains_left < 1 || [llength $flops($main_domain)] > $chains_left * $chain_limit} {
  error "[llength $flops($main_domain)] $main_domain flops do not fit $chains_left chains of $chain_limit"
}

# Order by location
# A domain is cut into vertical stripes of equal flop count, one a chain.
# Each chain runs north through the west half of its stripe and back south
# through the east half, so that it starts and ends near the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order by clock gate
# With SCAN_ORDER = clock_gate, the flops behind one clock gate follow each
# other. Such a hop shares most of its clock path, while a hop between two
# gated branches sees their skew: in the released layout nine in ten of
# those needed a hold buffer, against one in six within a gate (run r09).
# Each chain keeps its stripe and its two ends; inside it, the flops of one
# gate on one leg of the stripe run together, groups in the order of their
# mean place along the chain.
proc gate_order {chain} {
  set half [expr {[llength $chain] / 2}]
  set groups {}
  set index 0
  foreach inst $chain {
    set key [list [[[$inst findITerm CLK] getNet] getName] [expr {$index >= $half}]]
    dict lappend groups $key $index
    incr index
  }
  set ranked {}
  dict for {key indices} $groups {
    set rank [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}]
    if {0 in $indices} {
      set rank -1
    } elseif {[llength $chain] - 1 in $indices} {
      set rank [llength $chain]
    }
    lappend ranked [list $rank $key $indices]
  }
  set order {}
  foreach group [lsort -real -index 0 [lsort -index 1 $ranked]] {
    foreach index [lindex $group 2] {
      lappend order [lindex $chain $index]
    }
  }
  return $order
}

set scan_order $::env(SCAN_ORDER)
if {$scan_order ni {location clock_gate}} {
  error "SCAN_ORDER is $scan_order, not location or clock_gate"
}

set chains {}
foreach domain $domains {
  set by_x [lsort -integer -index 1 [lmap inst $flops($domain) {list $inst {*}[centre $inst]}]]
  set count [llength $by_x]
  set stripes $chains_of($domain)
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $by_x [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order [lmap member [concat $up $down] {lindex $member 0}]
    if {$scan_order eq "clock_gate"} {
      set order [gate_order $order]
    }

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach a port besides the second stage.
    set last [expr {[llength $order] - 1}]
    set swap_with $last
    while {$swap_with >= 0 && [string match *meta* [[lindex $order $swap_with] getName]]} {
      incr swap_with -1
    }
    if {$swap_with < 0} {
      error "Chain of $domain holds only synchronizer first stages"
    }
    set keep [lindex $order $swap_with]
    lset order $swap_with [lindex $order $last]
    lset order $last $keep

    lappend chains [list $domain $order]
  }
}

# Stitching
# SDFH has QN only, so every flop's SI takes its predecessor's inverted
# output and the chain inverts at each stage.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]
set list_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $list_file "# Scan chains, written by the scan stitch step of the flow"
puts $list_file "chain\tdomain\tscan_in\tscan_out\tposition\tflop"
set index 0
foreach chain $chains {
  lassign $chain domain order
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set previous [port_net $scan_in]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [output_net $flop QN]
    puts $list_file "$index\t$domain\t$scan_in\t$scan_out\t$position\t[string map {\\ {}} [$flop getName]]"
    incr position
  }

  # The scan output leaves its tie cell for the chain's last flop.
  set out_bterm [$block findBTerm $scan_out]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts "Scan chain $index: $domain, [llength $order] flops"
  incr index
}
close $list_file

if {$index != $chain_count} {
  error "Stitched $index chains, expected $chain_count"
}

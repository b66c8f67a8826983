# Macro clock taps, port budgets from the built tree, and timing repair

set block [ord::get_db_block]

# Macro clock taps
# Each macro's own clock gate moves from its leaf to a net of the tree
# MACRO_TAP_LEVELS buffers nearer the root, so that the macro is clocked
# ahead of the registers that drive its pins. This buys part of the 50 ps
# hold at its pins and gives the read path the same time.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [tree_driver [[$inst findITerm clk] getNet]]
  while {$gate ne "NULL" && [string match BUF* [[$gate getMaster] getName]]} {
    set gate [tree_driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "Macro [$inst getName] is not clocked through a clock gate of its own"
  }
  if {$gate ni $macro_gates} {
    lappend macro_gates $gate
  }
}

foreach gate $macro_gates {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $::env(MACRO_TAP_LEVELS)} {incr level} {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set leaf [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  puts "Macro clock gate [$gate getName] tapped from [$net getName], $level levels up"

  # Delay buffers that the tree put in for this gate alone now drive
  # nothing and go.
  while {$leaf ne $net && [llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
    set driver [tree_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    puts "  removed [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    set leaf $upper
  }
}

# Port budgets
# The constraints are read again with the tree in place, so that port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Scan inputs
# The functional constraints leave the scan inputs without a hold check,
# while shift times them from the mean arrival of their chain's clock.
# The flow times them so too, so that hold repair pads the chain heads.
# A minimum delay alone would not take the reference pin, hence both.
# SCAN_IN_HOLD_MARGIN, where set, moves the minimum delay earlier by that
# many ps, for the chain heads' hold that the global routes read better
# than the extracted layout.
set scan_in_early 0
if {[info exists ::env(SCAN_IN_HOLD_MARGIN)]} {
  set scan_in_early $::env(SCAN_IN_HOLD_MARGIN)
}
set chain_list [open $::env(RESULTS_DIR)/scan_chains.tsv]
while {[gets $chain_list line] >= 0} {
  lassign [split $line "\t"] chain domain scan_in
  if {![string is integer -strict $chain] || [info exists chain_clock($scan_in)]} {
    continue
  }
  set chain_clock($scan_in) $domain
}
close $chain_list
unset_path_exceptions -hold -from [get_ports [array names chain_clock]]
foreach {scan_in domain} [array get chain_clock] {
  set outside [at_mean_arrival $domain]
  set_input_delay {*}$outside -max 0 [get_ports $scan_in]
  set_input_delay {*}$outside -min [expr {-$scan_in_early}] [get_ports $scan_in]
}

estimate_parasitics -placement
report_clock_skew

# Repair and legalization
# CTS_HOLD_SLACK_MARGIN, where set, takes the place of the hold margin here,
# so that hold is repaired to its full margin only on the global routes.
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(CTS_HOLD_SLACK_MARGIN)]} {
  set hold_margin $::env(CTS_HOLD_SLACK_MARGIN)
}
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $hold_margin -verbose

# Scan enable tree
# The functional constraints hold scan_en at 0, and a net held constant has
# no transitions for the layout tool's timer. Timing repair therefore
# shrinks the buffers of the scan_en tree freely, and no repair sees the
# slew that sign-off reads there in both modes (run r08). With
# SCAN_ENABLE_SLEW_MARGIN set, the tree is repaired with the case analysis
# lifted, keeping that margin (in percent) for the routed wires, and its
# cells are then kept from later repairs. The timer keeps the slews of the
# last estimate, so the parasitics are estimated again each time the case
# analysis changes.
if {[info exists ::env(SCAN_ENABLE_SLEW_MARGIN)]} {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -placement

  set tree {}
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend tree $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  foreach inst $tree {
    $inst setDoNotTouch 1
  }
  puts "Scan enable tree: [llength $tree] buffers and inverters kept"
}
# Clock buffers off rail stubs
# A row that ends at a macro's halo or the keep-out ends short of the M5
# strap there, so its rails past the last strap that it crosses reach the
# grid from one side only. A clock buffer on such a stub put the static
# drop at 1.37% (run r33), so with CLOCK_BUFFER_STUBS set, each clock buffer
# there moves inside the row's last strap and legalization follows.
if {[info exists ::env(CLOCK_BUFFER_STUBS)]} {
  set straps {}
  foreach net_name {VDD VSS} {
    set xs {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        lappend xs [list [$wire xMin] [$wire xMax]]
      }
    }
    lappend straps $xs
  }
  set core [$block getCoreArea]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low [$box xMin]
    set row_high [$box xMax]

    # The first and the last strap that both nets' rails reach in the row
    set first {}
    set last {}
    foreach xs $straps {
      set net_first $row_high
      set net_last $row_low
      foreach strap $xs {
        lassign $strap low high
        if {$low >= $row_low && $high <= $row_high} {
          set net_first [expr {min($net_first, $low)}]
          set net_last [expr {max($net_last, $high)}]
        }
      }
      lappend first $net_first
      lappend last $net_last
    }
    lappend rows_at([$box yMin]) [list $row_low $row_high [tcl::mathfunc::max {*}$first] \
      [tcl::mathfunc::min {*}$last] [[$row getSite] getWidth]]
  }

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name]} {
      continue
    }
    set inst_box [$inst getBBox]
    lassign [$inst getLocation] x y
    set width [expr {[$inst_box xMax] - [$inst_box xMin]}]
    foreach span $rows_at([$inst_box yMin]) {
      lassign $span row_low row_high inner_low inner_high site
      if {[$inst_box xMin] < $row_low || [$inst_box xMax] > $row_high} {
        continue
      }
      if {$row_high < [$core xMax] && [$inst_box xMax] > $inner_high} {
        $inst setLocation [expr {$inner_high - $width - ($inner_high - $width - $row_low) % $site}] $y
        incr moved
        puts "Clock buffer $name moved off the rail stub at the east end of its row"
      } elseif {$row_low > [$core xMin] && [$inst_box xMin] < $inner_low} {
        $inst setLocation [expr {$inner_low + ($site - ($inner_low - $row_low) % $site) % $site}] $y
        incr moved
        puts "Clock buffer $name moved off the rail stub at the west end of its row"
      }
    }
  }
  puts "Clock buffers moved off rail stubs: $moved"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

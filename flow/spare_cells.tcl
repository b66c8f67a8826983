# Spare cells of the three-lane derivative and the lower-power revision
# Islands of spare gates, flops and clock gates for later metal-only changes,
# at fixed places beside the units that a change is likely to touch. Every
# input is tied low, outputs stay open, and the clock pins are tied too, so
# the spares are off the clock tree and outside the scan chains. Gates, all
# ties and all tie nets are dont_touch, which keeps them from repair,
# resizing and buffer removal; without it, repair gave the flops' inputs
# ties of their own and removed some of the table's (run r17). Flops and
# clock gates are left free, since the tree builder stops on a dont_touch
# flop; nothing times them, so nothing resizes them.

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Units' places from the floorplan
set tables {}
foreach inst [$block getInsts] {
  if {[regexp {g_lane\\?\[(\d)\\?\].*u_table_(even|odd)} [$inst getName] -> lane parity]} {
    dict set tables $lane $parity [$inst getBBox]
  } elseif {[regexp {edge_buf\\?[\[_]?(\d)} [$inst getName] -> index]} {
    dict set tables edge $index [$inst getBBox]
  }
}
set keepout [lindex [$block getBlockages] 0]
set keepout_x [[$keepout getBBox] xMin]
set keepout_y [[$keepout getBBox] yMin]
set buffer_south [dict get $tables edge 0]
set buffer_north [dict get $tables edge 1]
set middle_y [expr {([$buffer_south yMax] + [$buffer_north yMin]) / 2}]

proc pair_middle {tables lane} {
  return [expr {([[dict get $tables $lane even] xMin] + [[dict get $tables $lane odd] xMax]) / 2}]
}

# Islands: name, middle x and y, width
# The register bus block sits between the southwest edge buffer and lane
# 0's tables, the output stage in the east strip below the keep-out, the
# record input between the edge buffers, and the sequencer east of it in
# the middle band. The islands of lanes 0 and 1 lie along the band edge of
# their pairs. In the three-lane derivative lane 2's lies west of its pair,
# where its logic gathers; with four lanes, lanes 2 and 3 have their pairs
# on the north edge, and their islands lie along its band edge.
set islands [list \
  csr [expr {([$buffer_south xMax] + [[dict get $tables 0 even] xMin]) / 2}] [expr {[$buffer_south yMax] * 3 / 4}] 10 \
  out_stage [expr {([[dict get $tables 1 odd] xMax] + [$core xMax]) / 2}] [expr {$keepout_y / 2}] 12 \
  edge_in [expr {([$core xMin] + [$buffer_south xMax]) / 2}] $middle_y 8 \
  sequencer [expr {[$buffer_south xMax] + [um 12]}] $middle_y 6 \
  lane0 [pair_middle $tables 0] [expr {[[dict get $tables 0 even] yMax] + [um 4]}] 12 \
  lane1 [pair_middle $tables 1] [expr {[[dict get $tables 1 even] yMax] + [um 4]}] 12]
if {[dict exists $tables 3]} {
  set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : "halfbeak_lp"}]
  lappend islands \
    lane2 [pair_middle $tables 2] [expr {[[dict get $tables 2 even] yMin] - [um 4]}] 12 \
    lane3 [pair_middle $tables 3] [expr {[[dict get $tables 3 even] yMin] - [um 4]}] 12
} else {
  set level halfbeak_l3
  lappend islands \
    lane2 [expr {[[dict get $tables 2 even] xMin] - [um 6]}] \
      [expr {([[dict get $tables 2 even] yMin] + [[dict get $tables 2 even] yMax]) / 2}] 8
}

# Cells of an island
# The register bus block's and the output stage's islands take a change as
# large as release 1.2's tile counter: 40 scan flops, two clock gates, a
# clock buffer and 150 gates. The kit has no 2:1 mux cell; an AO22 with an
# inverter on one select makes one.
set large_island {
  SDFHx1 40 ICGx1 2 BUFx6f 1
  INVx1 20 INVx2 6 BUFx2 14 BUFx4 4 NAND2x1 16 NOR2x1 16 AND2x2 16 OR2x2 14
  AO21x1 12 AO22x1 14 AOI22x1 8 XOR2x1 6 XNOR2x1 4
}
set small_island {
  SDFHx1 4 ICGx1 1
  INVx1 4 BUFx2 3 NAND2x1 3 NOR2x1 3 AND2x2 2 OR2x2 2 AO21x1 2 AO22x1 2 AOI22x1 1 XOR2x1 2
}
set contents [dict create csr $large_island out_stage $large_island]

# Ties
# One tie cell drives the inputs of a few neighbours, at most twelve pins,
# and flops and clock gates have ties of their own.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_pins_max 12

# Rows of an island
# Cells fill the rows nearest the island's middle first, one site apart,
# on sites that no tap or macro holds.
proc free_spans {row x_from x_to} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set spans [list [list [expr {max($x_from, [$box xMin])}] [expr {min($x_to, [$box xMax])}]]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set taken [$inst getBBox]
    if {[$taken yMax] <= [$box yMin] || [$taken yMin] >= [$box yMax]} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span from to
      if {[$taken xMax] <= $from || [$taken xMin] >= $to} {
        lappend next $span
        continue
      }
      if {[$taken xMin] > $from} {
        lappend next [list $from [$taken xMin]]
      }
      if {[$taken xMax] < $to} {
        lappend next [list [$taken xMax] $to]
      }
    }
    set spans $next
  }
  return $spans
}

set kept_nets {}
set table [open $::env(SPARE_CELLS) w]
puts $table "# Spare cells of $level as the floorplan places them (flow/spare_cells.tcl)"
puts $table "name\tmaster\tisland\tx_um\ty_um\ttie_net"

foreach {island middle_x middle_y width} $islands {
  set cells {}
  foreach {kind count} [dict get [dict merge [dict create $island $small_island] $contents] $island] {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells ${kind}_ASAP7_75t_R
    }
  }
  set x_from [expr {$middle_x - [um $width] / 2}]
  set x_to [expr {$middle_x + [um $width] / 2}]

  # Rows by distance from the island's middle
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x_from || [$box xMin] >= $x_to} {
      continue
    }
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle_y)}] [$box yMin] $row]
  }
  set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

  set number 0
  set tie_number 0
  set tie_net NULL
  set tie_load $tie_pins_max
  set tie_sequential -1
  set queue $cells
  foreach entry $rows {
    set row [lindex $entry 2]
    foreach span [free_spans $row $x_from $x_to] {
      lassign $span cursor span_end
      set row_x [[$row getBBox] xMin]
      set cursor [expr {$row_x + ($cursor - $row_x + $site_width - 1) / $site_width * $site_width}]
      while {[llength $queue] > 0} {
        set master [$db findMaster [lindex $queue 0]]
        set inputs [lmap mterm [$master getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} continue
          set mterm
        }]
        set sequential [regexp {^(SDF|ICG)} [$master getName]]
        set needs_tie [expr {$tie_load + [llength $inputs] > $tie_pins_max || $sequential != $tie_sequential}]
        set width [expr {[$master getWidth] + ($needs_tie ? [$tie_master getWidth] + $site_width : 0)}]
        if {$cursor + $width > $span_end} {
          break
        }
        if {$needs_tie} {
          set tie_name [format "spare_%s_tie_%02d" $island $tie_number]
          set tie [odb::dbInst_create $block $tie_master $tie_name]
          $tie setOrient [$row getOrient]
          $tie setLocation $cursor [[$row getBBox] yMin]
          $tie setPlacementStatus FIRM
          set tie_net [odb::dbNet_create $block ${tie_name}_lo]
          [$tie findITerm L] connect $tie_net
          $tie setDoNotTouch 1
          lappend kept_nets $tie_net
          set tie_sequential $sequential
          puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $tie_name [$tie_master getName] $island \
            [ord::dbu_to_microns $cursor] [ord::dbu_to_microns [[$row getBBox] yMin]] [$tie_net getName]]
          set cursor [expr {$cursor + [$tie_master getWidth] + $site_width}]
          set tie_load 0
          incr tie_number
        }
        set name [format "spare_%s_%03d" $island $number]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        foreach mterm $inputs {
          [$inst findITerm [$mterm getName]] connect $tie_net
          incr tie_load
        }
        if {!$sequential} {
          $inst setDoNotTouch 1
        }
        puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name [$master getName] $island \
          [ord::dbu_to_microns $cursor] [ord::dbu_to_microns [[$row getBBox] yMin]] [$tie_net getName]]
        set cursor [expr {$cursor + [$master getWidth] + $site_width}]
        set queue [lrange $queue 1 end]
        incr number
      }
    }
    if {[llength $queue] == 0} {
      break
    }
  }
  if {[llength $queue] > 0} {
    error "Island $island has no room for [llength $queue] of its [llength $cells] spare cells"
  }
  puts [format "Spare island %s at %.1f %.1f um: %d cells, %d ties" $island \
    [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y] [llength $cells] $tie_number]
}
close $table

global_connect
foreach net $kept_nets {
  $net setDoNotTouch 1
}

source [file join [file dirname [info script]] floorplan_checks.tcl]

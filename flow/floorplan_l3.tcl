# Die outline, keep-out, macros and pins of the three-lane derivative

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc snap {value step} {
  return [expr {int(round(double($value) / $step)) * $step}]
}

# Cell area with each flop at its scan twin's area, as placement will see it
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QNx(\d)_} [$master getName] {SDF\1x\2_} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}

# Outline
# The die was sized once, from the first accepted netlist, at 53% of the
# core and 1.4 times as wide as high, and the settings keep it (DIE_AREA,
# CORE_AREA). Without them the die is sized here, as for the four-lane
# engine, and the figures to keep are printed.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  set die [$block getDieArea]
  set die_width [$die xMax]
  set die_height [$die yMax]
  set margin [expr {[[$block getCoreArea] xMin] - [$die xMin]}]
} else {
  set margin [ord::microns_to_dbu $::env(CORE_MARGIN)]
  set core_area [expr {$area / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
  set width_ratio [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
  set linear [expr {2.0 * $margin * ($width_ratio - 1)}]
  set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $width_ratio * $core_area)) / (2 * $width_ratio)}]
  set die_height [expr {[snap $core_height $row_height] + 2 * $margin}]
  set die_width [snap [expr {$width_ratio * $die_height}] $site_width]
  set die_box [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
  set core_box [lmap value [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] {
    ord::dbu_to_microns $value
  }]
  initialize_floorplan -die_area $die_box -core_area $core_box -site [$site getName]
  source $::env(MAKE_TRACKS)
  puts "Outline to keep in the settings: DIE_AREA = $die_box, CORE_AREA = $core_box"
}
set core [$block getCoreArea]
puts [format "Floorplan: die %.3f x %.3f um, %.1f%% of the core filled with scan flops counted" \
  [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# Keep-out
# The northeast corner is left to the process monitor and thermal sensor:
# no cells, and only M6 and above cross it.
set keepout_x [expr {$margin + [snap [expr {0.8 * $die_width - $margin}] $site_width]}]
set keepout_y [expr {$margin + [snap [expr {0.75 * $die_height - $margin}] $row_height]}]
odb::dbBlockage_create $block $keepout_x $keepout_y $die_width $die_height
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $keepout_x $keepout_y $die_width $die_height
}

# The output stage crowds the keep-out's southwest corner, and global
# placement let two flops of it overlap the keep-out by 0.07 um (run r16).
# A soft placement blockage one micron wider on the west and south sides
# keeps the placer's cells clear of it; taps and end caps may still stand
# under the margin.
set keepout_margin [ord::microns_to_dbu 1]
set margin_blockage [odb::dbBlockage_create $block [expr {$keepout_x - $keepout_margin}] \
  [expr {$keepout_y - $keepout_margin}] $die_width $die_height]
$margin_blockage setSoft

# Rows end at the keep-out, so that neither taps nor rails enter it; this
# includes the row whose top rail runs along its edge.
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] + $row_height < $keepout_y} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
    [expr {($keepout_x - [lindex $origin 0]) / $site_width}] $site_width
}

# Macros
# Macro y positions stay on the row grid and put the M4 pins on M4 tracks,
# which repeats every 2.16 um; "flush" is the nearest such position.
proc place_flush {inst x orient edge} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
  set height [[$inst getMaster] getHeight]
  set core [$block getCoreArea]
  if {$edge eq "south"} {
    set y [$core yMin]
    set step $row_height
  } else {
    set y [expr {[$core yMin] + ([$core yMax] - [$core yMin] - $height) / $row_height * $row_height}]
    set step [expr {-$row_height}]
  }
  $inst setOrient $orient
  set pin [lindex [$inst getITerms] 0]
  set tries 0
  while 1 {
    $inst setLocation $x $y
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    if {($pin_y - $m4_origin) % $m4_pitch == 0} {
      break
    }
    if {[incr tries] == 8} {
      error "No row near the $edge edge puts the pins of [$inst getName] on M4 tracks"
    }
    set y [expr {$y + $step}]
  }
  $inst setPlacementStatus LOCKED
  set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "Macro [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient"
}

set macros {}
set edge_buffers {}
array set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[regexp {edge_buf\\?[\[_]?(\d)} $name -> index]} {
    lappend edge_buffers [list $index $inst]
  } elseif {[regexp {g_lane\\?\[(\d)\\?\].*u_table_(even|odd)} $name -> lane parity]} {
    set tables($lane,$parity) $inst
  } else {
    error "Macro $name has no place in the floorplan"
  }
}

# The derivative holds exactly eight macros: a netlist built with another
# LANES has no place in this outline.
if {[llength $macros] != $::env(MACRO_COUNT)} {
  error "Expected $::env(MACRO_COUNT) macros, found [llength $macros]: is the netlist built with LANES = 3?"
}
if {[llength $edge_buffers] != 2} {
  error "Expected two edge buffers, found [llength $edge_buffers]"
}
foreach lane {0 1 2} {
  foreach parity {even odd} {
    if {![info exists tables($lane,$parity)]} {
      error "Lane $lane has no $parity table macro"
    }
  }
}

# Edge buffers: flush at the west strip's corners, pins facing east and
# read data facing the middle of the die.
set edge_buffers [lsort -index 0 $edge_buffers]
set buffer_south [lindex $edge_buffers 0 1]
set buffer_north [lindex $edge_buffers 1 1]
place_flush $buffer_south [$core xMin] R180 south
place_flush $buffer_north [$core xMin] MY north

# Lane tables
# Along the south edge from the west: the register bus pins, lane 0's
# pair, the clock and scan pins, lane 1's pair, and the east strip for the
# output stage below the keep-out. Lane 2's pair sits on the north edge
# above the clock and scan pins, halfway between lanes 0 and 1, so that
# its results have no further to go than lane 0's. In each pair the even
# macro is the western one, both face the channel between them, and their
# read data faces the middle of the die.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set macro_width [[$buffer_south getMaster] getWidth]
set channel [ord::microns_to_dbu 10]
set bus_width [ord::microns_to_dbu 12]
set middle_width [ord::microns_to_dbu 10]
set pair_width [expr {2 * $macro_width + $channel}]

proc on_site {x} {
  upvar margin margin site_width site_width
  return [expr {$margin + [snap [expr {$x - $margin}] $site_width]}]
}

set lane0_x [on_site [expr {[[$buffer_south getBBox] xMax] + 2 * $halo + $bus_width}]]
set lane1_x [on_site [expr {$lane0_x + $pair_width + 2 * $halo + $middle_width}]]
set lane2_x [on_site [expr {($lane0_x + $lane1_x) / 2}]]
if {$lane2_x + $pair_width + $halo > $keepout_x} {
  error "Lane 2's tables reach into the keep-out"
}
foreach {lane edge west_x west_orient east_orient} [list \
  0 south $lane0_x R180 MX \
  1 south $lane1_x R180 MX \
  2 north $lane2_x MY R0] {
  place_flush $tables($lane,even) $west_x $west_orient $edge
  place_flush $tables($lane,odd) [on_site [expr {$west_x + $macro_width + $channel}]] $east_orient $edge
}
puts [format "East strip for the output stage: %.1f um" \
  [ord::dbu_to_microns [expr {[$core xMax] - [[$tables(1,odd) getBBox] xMax]}]]]

# Pins
# West: records between the edge buffers. East: pixels below the keep-out.
# South: the register bus west of lane 0's tables, clock and reset at the
# middle of the gap between the lanes, scan around them.
proc place_row {ports layer side from to} {
  set die_width [[[ord::get_db_block] getDieArea] xMax]
  set count [llength $ports]
  set step [expr {double($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -force_to_die_boundary \
      -location [lmap value $location {ord::dbu_to_microns [expr {round($value)}]}]
    set position [expr {$position + $step}]
  }
}

proc ports_like {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

set west_from [expr {[[$buffer_south getBBox] yMax] + $halo}]
set west_to [expr {[[$buffer_north getBBox] yMin] - $halo}]
place_row [ports_like edge_tdata* edge_tvalid edge_tlast edge_tuser edge_tready] M4 west $west_from $west_to
place_row [ports_like pix_tdata* pix_tvalid pix_tlast pix_tready] M4 east $halo [expr {$keepout_y - $halo}]

set bus_from [expr {[[$buffer_south getBBox] xMax] + $halo}]
set bus_to [expr {[[$tables(0,even) getBBox] xMin] - $halo}]
place_row [ports_like pclk presetn apb_*] M5 south $bus_from $bus_to

set scan_from [expr {[[$tables(0,odd) getBBox] xMax] + $halo}]
set scan_to [expr {[[$tables(1,even) getBBox] xMin] - $halo}]
set centre [expr {($scan_from + $scan_to) / 2}]
set pitch [ord::microns_to_dbu 0.432]
place_row {clk rst_n} M5 south [expr {$centre - $pitch}] [expr {$centre + $pitch}]
place_row [ports_like scan_en scan_mode scan_in*] M5 south $scan_from [expr {$centre - 2 * $pitch}]
place_row [ports_like scan_out*] M5 south [expr {$centre + 2 * $pitch}] $scan_to

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Port [$bterm getName] has no place in the floorplan"
  }
}

# Floorplan of a speed grade, as a drop-in for the released layout
# Die, core, keep-out, macro sites and pin shapes are those of the released
# layout, read from FLOORPLAN_SOURCE, and not sized from this netlist.

source $::env(FLOORPLAN_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
if {[$block getDefUnits] != $source_dbu} {
  error "The source has [expr {$source_dbu}] database units per um, this design [$block getDefUnits]"
}

proc to_microns {box} {
  return [lmap value $box {ord::dbu_to_microns $value}]
}

# Outline
initialize_floorplan -die_area [to_microns $source_die] -core_area [to_microns $source_core] -site [$site getName]
source $::env(MAKE_TRACKS)

# Keep-out
foreach box $source_blockages {
  odb::dbBlockage_create $block {*}$box
}
foreach obstruction $source_obstructions {
  odb::dbObstruction_create $block [$tech findLayer [lindex $obstruction 0]] {*}[lrange $obstruction 1 end]
}
if {[llength $source_blockages] != 1} {
  error "Expected one placement blockage, the keep-out, in the source; found [llength $source_blockages]"
}
lassign [lindex $source_blockages 0] keepout_x keepout_y

# Rows end at the keep-out, as in the released floorplan; the tap step
# then cuts them around the macros as it did there.
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] + $row_height < $keepout_y} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
    [expr {($keepout_x - [lindex $origin 0]) / [$site getWidth]}] [$site getWidth]
}

# Macros
# Each macro takes its released site, orientation and halo. The RTL is the
# same, so the names match one to one.
foreach macro $source_macros {
  lassign $macro name master orient x y halo_west halo_south halo_east halo_north
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Macro $name of the source is not in this netlist"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "Macro $name is a [[$inst getMaster] getName] here and a $master in the source"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $halo_west $halo_south $halo_east $halo_north
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
    error "Macro [$inst getName] has no site in the source"
  }
}

# Pins
# Each signal pin gets its released shape and is fixed there.
foreach pin $source_pins {
  lassign $pin name layer_name x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Port $name of the source is not in this netlist"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Port [$bterm getName] has no pin in the source"
  }
}

# Utilization, counted as for the released floorplan: each flop at its
# scan twin's area, over the whole core.
set db [ord::get_db]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QNx(\d)_} [$master getName] {SDF\1x\2_} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
puts [format "Floorplan: die %.3f x %.3f um from the released layout, %.1f%% of the core filled with scan flops counted" \
  [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]] \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

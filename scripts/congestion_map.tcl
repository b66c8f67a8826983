# Global-route congestion of a placed layout, as a picture and by band
# The layout's DEF is routed globally again with the flow's layers and
# adjustment. The routing congestion heat map is saved as a picture, and
# the mean and peak congestion are printed for three bands: the south macro
# row, the middle band between the macro rows, and the north macro row.

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 800 $::env(PICTURE)
gui::dump_heatmap Routing $::env(HEATMAP_FILE)

# Bands
# Tiles over macros and the keep-out, whose lower layers are blocked, are
# left out of the figures.
set blocked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
foreach blockage [[ord::get_db_block] getBlockages] {
  lappend blocked [$blockage getBBox]
}
proc is_blocked {blocked x y} {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach box $blocked {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set heatmap [open $::env(HEATMAP_FILE)]
gets $heatmap header
set tiles {}
while {[gets $heatmap line] >= 0} {
  lappend tiles [split $line ","]
}
close $heatmap
puts "Heat map columns: $header"
set core [[ord::get_db_block] getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_south [$core yMin]
set band_north [$core yMax]
foreach box $blocked {
  if {[$box yMax] < $middle_y} {
    set band_south [expr {max($band_south, [$box yMax])}]
  } elseif {[$box yMin] > $middle_y && [$box yMin] < $band_north} {
    set band_north [$box yMin]
  }
}
set bands [lmap value [list [$core yMin] $band_south $band_north [$core yMax]] {ord::dbu_to_microns $value}]
foreach {name y_from y_to} [list south {*}[lrange $bands 0 1] middle {*}[lrange $bands 1 2] \
                              north {*}[lrange $bands 2 3]] {
  set sum 0.0
  set peak 0.0
  set count 0
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1 value
    set middle [expr {($y0 + $y1) / 2.0}]
    if {$middle < $y_from || $middle >= $y_to || [is_blocked $blocked [expr {($x0 + $x1) / 2.0}] $middle]} {
      continue
    }
    set sum [expr {$sum + $value}]
    set peak [expr {max($peak, $value)}]
    incr count
  }
  if {$count == 0} {
    error "Band $name ($y_from to $y_to um) holds no tile of the heat map"
  }
  puts [format "Band %-8s %6.1f to %6.1f um: %4d tiles, mean %5.1f%%, peak %5.1f%%" \
    $name $y_from $y_to $count [expr {$sum / $count}] $peak]
}

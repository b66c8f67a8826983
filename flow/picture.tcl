# Picture of a placed or routed layout

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)

# Cells, macros, pins and blockages; no power grid
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Spare cells, where the design has them, stand out in the first
# highlight colour; where the table marks them used, the used ones and the
# nets that the change added stand out in the second.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
  set table [open $::env(SPARE_CELLS)]
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    if {[string match "#*" $line] || $name eq "name"} {
      continue
    }
    if {[lindex $fields 6] eq "used"} {
      select -type Inst -name $name -highlight 1
    } else {
      select -type Inst -name $name -highlight 0
    }
  }
  close $table
}
if {[info exists ::env(NEW_NETS)]} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  select -type Net -name $::env(NEW_NETS) -highlight 1
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 800 $::env(PICTURE)

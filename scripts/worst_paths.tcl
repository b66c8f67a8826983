# Worst setup (SS) or hold (FF) slack of listed endpoints on the placed design

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
switch -- $corner {
  SS { set side max }
  FF { set side min }
  default { error "CORNER must be SS or FF, not $corner" }
}

# Layout and the corner's timing views
source [file join [file dirname [info script]] kit_views.tcl]
read_kit_lefs $platform
read_kit_libraries $platform $corner
read_def $::env(DEF_FILE)

# Clocks stay ideal, as the placed design has no tree. Port budgets then
# count from the clock edge itself, which is where at_mean_arrival puts them
# before the tree.
read_sdc $::env(SDC_FILE)

# A clock gate whose test enable is held at 1 (scan shift) passes no rising
# edge in OpenSTA with the kit's gate, so every register behind it would be
# untimed. Its test enable is taken as unknown here. The gate is open either
# way, and the pin drives nothing else. The timer's warning that the value
# differs from the propagated one is expected on exactly these pins.
set held_open {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_open $pin
  }
}
if {[llength $held_open]} {
  suppress_message STA 1521
  set_logic_dc $held_open
  puts "Test enables of [llength $held_open] clock gates taken as unknown"
}

# Wires from placement, with the kit's layer values
source $platform/setRC.tcl
estimate_parasitics -placement
set_cmd_units -time ps

# Slacks
set endpoints [open $::env(ENDPOINTS)]
set names [split [string trim [read $endpoints]] \n]
close $endpoints
if {![llength $names]} {
  error "$::env(ENDPOINTS) lists no endpoint"
}

set missing {}
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend missing $name
    continue
  }
  set slack [get_property $pin slack_$side]
  puts [join [list endpoint $name $slack] \t]
}
if {[llength $missing]} {
  error "not in the placed design: [join $missing {, }]"
}

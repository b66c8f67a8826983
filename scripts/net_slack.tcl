# Worst setup slack at the driver of every net of a routed layout, at SS
# with propagated clocks and the layout's own parasitics

source [file join [file dirname [info script]] kit_views.tcl]
read_kit_libraries $::env(PLATFORM_DIR) SS
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)

set out [open $::env(SLACK_FILE) w]
puts $out "# Worst setup slack (ps) at each net's driver, at SS, from $::env(ODB_FILE)"
set count 0
foreach net [get_nets *] {
  set worst ""
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts $out "[get_full_name $net]\t$worst"
    incr count
  }
}
close $out
puts "Nets with a slack: $count"

# Worst setup slack of every register and clock-gate endpoint of a signed-off
# layout, at SS in the functional mode, from sign-off's own database and
# parasitics

source [file join [file dirname [info script]] kit_views.tcl]
read_kit_libraries $::env(PLATFORM_DIR) SS
read_db $::env(ODB_FILE)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
read_spef $::env(SPEF_FILE)
sta::set_path_divider /
set ::clock_tree_built 1
source $::env(SDC_FILE)

set out [open $::env(SLACK_FILE) w]
puts $out "# Worst setup slack (ps) at each endpoint, at SS, from $::env(ODB_FILE)"
set count 0
foreach pin [concat [get_pins -hierarchical */D] [get_pins -hierarchical */ENA]] {
  set paths [find_timing_paths -to $pin -path_delay max]
  if {[llength $paths] == 0} {
    continue
  }
  puts $out "[get_full_name $pin]\t[format %.2f [get_property [lindex $paths 0] slack]]"
  incr count
}
close $out
puts "Endpoints with a slack: $count"

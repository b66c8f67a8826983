# Abstract, constraints and timing views of the final database for chip integration

# Abstract
# Layers in use are blocked over the whole die, leaving the signal pins
# and the M9 supply straps as the only shapes the top can reach.
if {$::env(VIEW) eq "lef"} {
  read_db $::env(ODB_FILE)
  set block [ord::get_db_block]
  set full_lef $::env(VIEW_FILE).full
  write_abstract_lef -bloat_occupied_layers $full_lef

  # Keep-out
  # The top places the process monitor and thermal sensor in the northeast
  # keep-out, so every layer below M6 is opened over it. Only the power
  # straps of M6 and above cross it. A soft blockage, such as the
  # derivative's placement margin beside the keep-out, only steered the
  # placer and is no part of the abstract.
  set keepouts [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : $blockage}}]
  if {[llength $keepouts] != 1} {
    error "expected the keep-out as the one hard placement blockage, found [llength $keepouts]"
  }
  set box [[lindex $keepouts 0] getBBox]
  set die [$block getDieArea]
  if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
    error "the keep-out does not reach the northeast corner of the die"
  }
  set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  lassign [lmap value [list [$box xMin] [$box yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    keep_x keep_y die_x die_y
  set south "RECT  0 0 $die_x $keep_y ;"
  set west "RECT  0 $keep_y $keep_x $die_y ;"

  set input [open $full_lef]
  set output [open $::env(VIEW_FILE) w]
  set layer ""
  set opened 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      puts $output $line
      continue
    }
    set whole_die 0
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set whole_die 1
      foreach value [list $x0 $y0 $x1 $y1] bound $die_box {
        if {abs($value - $bound) > 1e-6} {
          set whole_die 0
        }
      }
    }
    if {$layer ni {M6 M7 M8 M9 V6 V7 V8 V9} && $whole_die} {
      regexp {^\s*} $line indent
      puts $output "$indent$south"
      puts $output "$indent$west"
      incr opened
      continue
    }
    if {[string trim $line] eq "END"} {
      set layer ""
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $full_lef
  if {$opened == 0} {
    error "no blocked layer below M6 was opened over the keep-out"
  }
  puts "Abstract: keep-out opened on $opened layers below M6"
  exit
}

# One corner with the extracted parasitics
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Functional constraints
# Port budgets count from the registers' mean clock arrival, so the mode's
# own file is read with the tree built and written out resolved. The flow's
# copy is not handed over, as it also times the scan inputs for hold repair.
if {$::env(VIEW) eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEW_FILE)
  exit
}

# Timing model
# Each corner is written in a session of its own: with both corners
# loaded, the fast model takes the slow corner's clock-to-output times.
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_clock_min_period

set block_name [[ord::get_db_block] getName]
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $block_name $::env(VIEW_FILE)

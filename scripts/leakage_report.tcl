# Standard-cell leakage at TT by Vt class, from a placed or routed DEF

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)

# Layout and typical-corner views of every flavour
source [file join [file dirname [info script]] kit_views.tcl]
read_kit_lefs $platform
read_kit_libraries $platform TT
read_def $def_file

# Leakage by class, instance by instance
array set class_of {R RVT L LVT SL SLVT SRAM SRAM}
set classes {RVT LVT SLVT SRAM}
foreach class [concat $classes macro physical] {
  set cells($class) 0
  set leakage($class) 0.0
  set clock_cells($class) 0
  set clock_leakage($class) 0.0
}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set class physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
    set class $class_of($flavour)
  } elseif {$master eq "fakeram_256x64"} {
    set class macro
  } else {
    error "[get_full_name $inst]: cell $master is neither a standard cell nor a known macro"
  }
  if {[$inst liberty_cell] eq "NULL"} {
    if {$class ne "physical"} {
      error "[get_full_name $inst]: no Liberty model for $master"
    }
    continue
  }
  incr cells($class)
  set cell_leakage [lindex [sta::instance_power $inst $scene] 2]
  set leakage($class) [expr {$leakage($class) + $cell_leakage}]

  # Clock tree buffers and gates, by the nets they drive
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr clock_cells($class)
      set clock_leakage($class) [expr {$clock_leakage($class) + $cell_leakage}]
      break
    }
  }
}

# Table
set total_cells 0
set total_leakage 0.0
foreach class $classes {
  incr total_cells $cells($class)
  set total_leakage [expr {$total_leakage + $leakage($class)}]
}
if {$total_cells == 0 || $total_leakage <= 0.0} {
  error "no standard-cell leakage found in $def_file"
}

set report [open $::env(LEAKAGE_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "Leakage at TT (0.70 V, 25 C) of $def_file"
  puts $channel [format "%-16s %8s %14s %8s" class cells "leakage (uW)" share]
  foreach class $classes {
    puts $channel [format "%-16s %8d %14.3f %7.1f%%" $class $cells($class) [expr {$leakage($class) * 1e6}] \
      [expr {100.0 * $leakage($class) / $total_leakage}]]
  }
  puts $channel [format "%-16s %8d %14.3f %7.1f%%" "standard cells" $total_cells [expr {$total_leakage * 1e6}] 100.0]
  puts $channel [format "%-16s %8d %14.3f" "macros" $cells(macro) [expr {$leakage(macro) * 1e6}]]
  foreach class $classes {
    if {$clock_cells($class) > 0} {
      puts $channel [format "%-16s %8d %14.3f %7.1f%%" "clock tree $class" $clock_cells($class) \
        [expr {$clock_leakage($class) * 1e6}] [expr {100.0 * $clock_leakage($class) / $total_leakage}]]
    }
  }
  if {$cells(physical) > 0} {
    puts $channel [format "%-16s %8d %14.3f" "physical-only" $cells(physical) [expr {$leakage(physical) * 1e6}]]
  }
}
close $report

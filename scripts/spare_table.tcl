# Spare cells of the routed layout, held to the floorplan's table

if {[info exists ::env(ODB_FILE)]} {
  read_db $::env(ODB_FILE)
  set layout $::env(ODB_FILE)
} else {
  source [file join [file dirname [info script]] kit_views.tcl]
  read_kit_lefs $::env(PLATFORM_DIR)
  read_def $::env(DEF_FILE)
  set layout $::env(DEF_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# With SPARE_STATE=1 each spare is found used or free from its nets, and
# the table gains a state column. Without it every spare must be free, and
# the table is written as release 1.3 committed it.
set with_state [expr {[info exists ::env(SPARE_STATE)] && $::env(SPARE_STATE) eq "1"}]

# Floorplan's table
set table_file $::env(SPARE_CELLS)
set columns "name\tmaster\tisland\tx_um\ty_um\ttie_net"
set rows {}
set header ""
set line_number 0
set channel [open $table_file]
set level ""
while {[gets $channel line] >= 0} {
  incr line_number
  if {$line_number == 1 && [regexp {^# Spare cells of (\S+) as the floorplan places them} $line -> level]} {
    continue
  }
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {$header eq ""} {
    if {$line ne $columns && $line ne "$columns\tstate"} {
      error "$table_file line $line_number: expected the header name, master, island, x_um, y_um, tie_net\
        and an optional state"
    }
    set header $line
  } elseif {[llength $fields] != [llength [split $header \t]] || "" in $fields || [dict exists $rows [lindex $fields 0]]
            || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]
            || ([llength $fields] == 7 && [lindex $fields 6] ni {used free})} {
    error "$table_file line $line_number: expected a new instance name, master, island, x and y in um, tie net\
      and, where the header has it, used or free"
  } else {
    lassign $fields name master island x y tie_net listed_state
    dict set rows $name [dict create master $master island $island x $x y $y tie_net $tie_net listed $listed_state]
  }
}
close $channel
if {[dict size $rows] == 0} {
  error "$table_file lists no spare cells"
}
if {$level eq ""} {
  error "$table_file does not name its level in its first line"
}

proc kind_of {master} {
  switch -regexp -- $master {
    {^(DFF|SDF)} { return flops }
    {^ICG} { return "clock gates" }
    {^BUFx\d+f_} { return "clock buffers" }
    {^TIE} { return ties }
  }
  return gates
}

# Other pins of a net: instance pins and ports
proc other_pins {net iterm} {
  set others [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
  return [concat $others [$net getBTerms]]
}

proc is_port {pin} {
  return [string match *dbBTerm $pin]
}

proc pin_name {pin} {
  if {[is_port $pin]} {
    return "port [$pin getName]"
  }
  return "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
}

proc signal_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# Instances
set failures {}
set cells {}
dict for {name row} $rows {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name is not in the layout"
    continue
  }
  dict set cells $name $inst
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $row master]} {
    lappend failures "$name is a $master, the table lists a [dict get $row master]"
  }
  set box [$inst getBBox]
  set x [expr {round([dict get $row x] * $dbu)}]
  set y [expr {round([dict get $row y] * $dbu)}]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    lappend failures [format "%s lies at (%.3f, %.3f) um, the table lists (%.3f, %.3f)" $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [dict get $row x] [dict get $row y]]
  }
}

# Used or free
# A tie net is one that a tie cell of the table drives. A cell is used when
# a pin is on any other net that reaches a further pin, and a tie cell when
# its net reaches a pin outside the table.
set tie_nets {}
dict for {name inst} $cells {
  if {[kind_of [[$inst getMaster] getName]] eq "ties"} {
    foreach iterm [signal_pins $inst] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] $name
      }
    }
  }
}
set state {}
dict for {name inst} $cells {
  set used 0
  set tie [expr {[kind_of [[$inst getMaster] getName]] eq "ties"}]
  foreach iterm [signal_pins $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set others [other_pins $net $iterm]
    if {$tie} {
      foreach other $others {
        if {[is_port $other] || ![dict exists $rows [string map {\\ {}} [[$other getInst] getName]]]} {
          set used 1
        }
      }
    } elseif {![dict exists $tie_nets [$net getName]] && [llength $others] > 0} {
      set used 1
    }
  }
  dict set state $name [expr {$used && $with_state ? "used" : "free"}]
}

# Pins of free cells
# Inputs are tied by a tie cell of the table, outputs are open, and no pin
# is on a clock net. A tie cell's output reaches spare inputs only.
set tie_net_of {}
dict for {name inst} $cells {
  if {[dict get $state $name] ne "free"} {
    continue
  }
  set tie [expr {[kind_of [[$inst getMaster] getName]] eq "ties"}]
  foreach iterm [signal_pins $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend failures "[pin_name $iterm] is on clock net [$net getName]"
      continue
    }
    if {[$iterm isOutputSignal] && $tie} {
      if {$net eq "NULL"} {
        lappend failures "tie cell $name drives no net"
        continue
      }
      dict set tie_net_of $name [$net getName]
      foreach other [other_pins $net $iterm] {
        if {[is_port $other] || ![$other isInputSignal]
            || ![dict exists $rows [string map {\\ {}} [[$other getInst] getName]]]} {
          lappend failures "tie cell $name drives [pin_name $other], which is no spare cell's input"
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [other_pins $net $iterm]] > 0} {
        lappend failures "[pin_name $iterm] drives net [$net getName], which has other pins"
      }
    } elseif {[$iterm isInputSignal]} {
      set drivers {}
      if {$net ne "NULL"} {
        foreach other [other_pins $net $iterm] {
          if {[is_port $other] || [$other isOutputSignal]} {
            lappend drivers $other
          }
        }
      }
      set driver [lindex $drivers 0]
      if {[llength $drivers] != 1 || [is_port $driver] || [kind_of [[[$driver getInst] getMaster] getName]] ne "ties"
          || ![dict exists $rows [string map {\\ {}} [[$driver getInst] getName]]]} {
        lappend failures "[pin_name $iterm] is not tied by a tie cell of the table"
        continue
      }
      dict set tie_net_of $name [$net getName]
    }
  }
}
dict for {name inst} $cells {
  if {[dict get $state $name] ne "free"} {
    continue
  }
  if {![dict exists $tie_net_of $name]} {
    lappend failures "$name has no pin on a tie net"
  } elseif {[dict get $tie_net_of $name] ne [dict get $rows $name tie_net]} {
    lappend failures "$name is tied by [dict get $tie_net_of $name], the table lists [dict get $rows $name tie_net]"
  }
}

# Pins of used cells
# Every input is driven, a clock pin by a clock and not a tie, and the
# output reaches a load. An input may stay tied, as when an AO22 serves as
# an AND-OR with one pair unused, so those are only counted.
set tied_inputs 0
set tied_cells {}
dict for {name inst} $cells {
  if {[dict get $state $name] ne "used" || [kind_of [[$inst getMaster] getName]] eq "ties"} {
    continue
  }
  foreach iterm [signal_pins $inst] {
    set net [$iterm getNet]
    set others [expr {$net eq "NULL" ? {} : [other_pins $net $iterm]}]
    if {[$iterm isOutputSignal]} {
      if {[llength $others] == 0} {
        lappend failures "[pin_name $iterm] of used cell $name drives no load"
      }
      continue
    }
    set drivers [lmap other $others {
      if {[is_port $other] ? [$other getIoType] ne "INPUT" : ![$other isOutputSignal]} continue
      set other
    }]
    if {[llength $drivers] != 1} {
      lappend failures "[pin_name $iterm] of used cell $name has [llength $drivers] drivers"
    } elseif {[dict exists $tie_nets [$net getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend failures "[pin_name $iterm] of used cell $name stays on tie net [$net getName]"
      } else {
        incr tied_inputs
        dict set tied_cells $name 1
      }
    }
  }
}

# The listed state, where the table has one, must be the layout's.
if {$with_state} {
  dict for {name row} $rows {
    set listed [dict get $row listed]
    if {$listed ne "" && [dict exists $state $name] && $listed ne [dict get $state $name]} {
      lappend failures "$name is [dict get $state $name] in the layout, the table lists it $listed"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "SPARE CELLS FAIL: $failure"
  }
  error "[llength $failures] spare cell checks failed"
}

# Counts by island and kind
set kinds {flops "clock gates" "clock buffers" gates ties}
set counts {}
set masters {}
dict for {name row} $rows {
  set kind [kind_of [dict get $row master]]
  dict incr counts [list [dict get $row island] $kind]
  dict lappend masters [list [dict get $row island] [dict get $state $name] $kind] [dict get $row master]
}
set islands {}
dict for {name row} $rows {
  if {[dict get $row island] ni $islands} {
    lappend islands [dict get $row island]
  }
}
set summaries {}
foreach island $islands {
  set parts [lmap kind $kinds {
    set key [list $island $kind]
    format "%s %d" $kind [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
  }]
  lappend summaries "$island: [join $parts {, }]"
  if {!$with_state} {
    continue
  }
  foreach use {used free} {
    set parts {}
    foreach kind $kinds {
      set key [list $island $use $kind]
      if {![dict exists $masters $key]} {
        continue
      }
      set by_master {}
      foreach master [dict get $masters $key] {
        dict incr by_master $master
      }
      set listing [join [lmap {master count} $by_master {format "%s %d" $master $count}] {, }]
      lappend parts "$kind [llength [dict get $masters $key]] ($listing)"
    }
    lappend summaries "$island $use: [expr {[llength $parts] ? [join $parts {, }] : "none"}]"
  }
}

# Table of the routed layout
set output [open $::env(SPARE_TABLE) w]
set note "Generated by make spare-table (scripts/spare_table.tcl) from the routed layout of $level; do not edit"
puts $output "# $note"
foreach summary $summaries {
  puts $output "# $summary"
}
puts $output [expr {$with_state ? "$columns\tstate" : $columns}]
dict for {name row} $rows {
  set box [[dict get $cells $name] getBBox]
  set tie_net [expr {[dict exists $tie_net_of $name] ? [dict get $tie_net_of $name] : [dict get $row tie_net]}]
  set line [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name [dict get $row master] [dict get $row island] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $tie_net]
  puts $output [expr {$with_state ? "$line\t[dict get $state $name]" : $line}]
}
close $output

foreach summary $summaries {
  puts "Spare island $summary"
}
if {$with_state} {
  set used_count [llength [lsearch -all [dict values $state] used]]
  puts "Used spare cells: $used_count, with $tied_inputs inputs of [dict size $tied_cells] cells left on tie nets"
}
puts "Spare cells of $layout match $table_file: [dict size $rows] cells in [llength $islands] islands"

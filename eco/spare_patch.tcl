# Metal-only patch on the recovered, routed database
#
# The gate-level patch moves pins only: a used spare leaves its tie nets for
# the patch's nets, and a released pin leaves its net for a new one. Every
# net whose pins changed loses its wires here and is routed again by the
# next step; every other wire and every cell stays as released.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc odb_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [odb_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "instance $name is not in the layout"
}

# A new net is made the first time the patch names it
set new_nets {}
proc patch_net {name} {
  global new_nets
  set block [ord::get_db_block]
  foreach candidate [list $name [odb_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  set net [odb::dbNet_create $block $name]
  lappend new_nets $name
  return $net
}

set touched {}
proc join_pin {inst pin net_name} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [patch_net $net_name]
  $iterm connect $net
  dict set touched [$net getName] 1
}

set used 0
# Spares and their tie nets are dont_touch, to keep them from repair; a used
# one gives that up.
proc use_spare {name master island pins} {
  global used
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is [[$inst getMaster] getName], not $master"
  }
  foreach {pin net_name} $pins {
    join_pin $inst $pin $net_name
  }
  incr used
}

set moved 0
proc move_pin {inst_name pin net_name} {
  global moved
  join_pin [find_inst $inst_name] $pin $net_name
  incr moved
}

source $::env(PATCH_FILE)
puts "Spares used: $used; released pins moved: $moved; new nets: [llength $new_nets]"

# Clock nets: the gated clocks that a used clock gate drives
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [lsearch -exact $new_nets [$gated getName]] < 0} {
    continue
  }
  $gated setSigType CLOCK
  foreach iterm [$gated getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
    }
  }
}

# Nets to route again
set routed_again {}
set released_again {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    error "the patch touches the supply net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed_again $name
  if {[lsearch -exact $new_nets $name] < 0} {
    lappend released_again $name
  }
}
set out [open $::env(NETS_FILE) w]
puts $out [join $routed_again \n]
close $out
puts "Nets to route: [llength $routed_again], of which released: [llength $released_again]"

write_def $::env(DEF_FILE)

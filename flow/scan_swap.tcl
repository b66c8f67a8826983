# Scan flops in place of the functional flops
# Each DFFHQN becomes the SDFH of the same drive and Vt, keeping its name and
# connections; SI and SE are wired when the chains are stitched. The
# asynchronous-reset flops of the reset synchronizers have no scan form
# and stay as they are.

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFF([HL])QNx(\d)_} [$master getName] {SDF\1x\2_} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "No scan twin $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"

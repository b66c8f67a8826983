# Supply check of the finished floorplan, and its rows and M8/M9 straps
# against the released layout's

source [file join [file dirname [info script]] floorplan_checks.tcl]
source $::env(FLOORPLAN_SOURCE)
set block [ord::get_db_block]

set rows {}
foreach row [$block getRows] {
  lappend rows [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
    [$row getSiteCount] [$row getSpacing]]
}
set rows [lsort -index 0 -dictionary $rows]
if {$rows ne [lsort -index 0 -dictionary $source_rows]} {
  error "Rows differ from the released layout's: [llength $rows] here, [llength $source_rows] there"
}

set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M8 M9}} {
        lappend straps [list [$net getName] [[$sbox getTechLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set straps [lsort $straps]
if {$straps ne [lsort $source_straps]} {
  set missing {}
  foreach strap $source_straps {
    if {$strap ni $straps} {
      lappend missing $strap
    }
  }
  error "M8/M9 straps differ from the released layout's, first missing: [lrange $missing 0 2]"
}
puts "Floorplan: [llength $rows] rows and [llength $straps] straps on M8 and M9 equal the released layout's"

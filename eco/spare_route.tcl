# Routing of the metal-only patch's nets, in a scratch database
#
# The router also moves the wires of nets next to the ones that it routes,
# and fixed wires or dont_touch do not stop it. So in this scratch copy every
# other net becomes a supply-like net whose wires are special, which the
# router only avoids, and the patch's nets are routed among them. Only their
# wiring is taken back into the patched layout.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set routed {}
set in [open $::env(NETS_FILE)]
foreach name [split [string trim [read $in]] \n] {
  dict set routed $name 1
}
close $in

# Held nets
set held 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Held nets: $held; nets to route: [dict size $routed]"

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -verbose

# A further call goes on from the wires of the last one, where a few
# crowded pins of an island are left.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(DRC_FILE) -verbose 1
  set violations [detailed_route_num_drvs]
  puts "Router call $call: $violations violations"
  if {$violations == 0} {
    break
  }
}
if {$violations > 0} {
  error "$violations routing violations are left"
}

write_def $::env(ROUTED_DEF_FILE)

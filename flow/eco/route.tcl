# Metal-only change, scratch layout: every net that the change leaves alone becomes a special net
# with its wiring as fixed shapes, so the router sees it and cannot move it. The changed nets are
# routed on M2 to M4 only, and the next step copies their wiring into the real layout.

source [file join [file dirname [info script]] fixed_wiring.tcl]

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_IN_DEF)
set block [ord::get_db_block]

set routed [dict create]
set in [open $::env(ECO_NETS)]
while {[gets $in line] >= 0} {
  lassign $line kind name
  if {$kind in {route extend}} {
    dict set routed $name $kind
  }
}
close $in

# An extended net keeps its old wiring as its own fixed shapes, so the new branches may touch it.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $routed $name]} {
    if {[dict get $routed $name] eq "extend"} {
      copy_as_special_wiring $net
    } elseif {[$net getWire] ne "NULL"} {
      error "$name should have come without wiring"
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  copy_as_special_wiring $net
  $net setSpecial
  incr held
}
puts "route: [dict size $routed] nets to route, $held held as fixed shapes"

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(ECO_DRC) -verbose 1
write_def $::env(ECO_OUT_DEF)

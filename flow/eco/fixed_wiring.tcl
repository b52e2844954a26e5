# A regular net's wiring copied as special wiring of the same net, shape by shape and with each via
# as its layer boxes, and the regular wiring removed.
proc copy_as_special_wiring {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set origin [$via getBBox]
    set dx [expr {[$shape xMin] - [$origin xMin]}]
    set dy [expr {[$shape yMin] - [$origin yMin]}]
    foreach box [$via getBoxes] {
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] NONE
    }
  }
  odb::dbWire_destroy $wire
}

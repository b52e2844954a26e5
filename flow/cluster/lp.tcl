# Cluster flow settings of the power-recovery revision that differ from the 1.0 GHz grade's: each SRAM
# clocked through a clock gate that its launched chip enable opens, in release 1.0's outline and column.

# spare cells
# Groups in the column west of the tiles, as in the 1.2 GHz grade, whose column this is. The tree, the
# delay line and repair add about half as much again to the column's cells after placement, so 2.3% at
# placement ends near 1.5% of the final cell area.
set spare_share 0.023
set spare_west_of attn_tile

# SRAM clock gates
# The wrappers clock each macro through an ICGx1. Each gate sits at its macro's clock pin, just outside
# the halo on the pin's side, level with the pin, where it is fixed before global placement. The tree
# then feeds the gate's clock from a net of the register tree and moves the SRAM's buffer behind it.
set gated_srams 1

proc column_place_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm clk]
    set gate [driver_of [$pin getNet]]
    if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
      error "floorplan: [$inst getName]/clk is not driven by a clock gate"
    }
    set pin_box [$pin getBBox]
    place_cell $gate {*}[beside $inst $pin_box [[$gate getMaster] getWidth]]
    set box [$gate getBBox]
    puts [format "floorplan: gate %s at (%.3f, %.3f) um, beside the clock pin of %s at (%.3f, %.3f) um" \
      [$gate getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getName] \
      [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
    incr count
  }
  if {$count != 8} {
    error "floorplan: found $count gated SRAMs, expected 8"
  }
}

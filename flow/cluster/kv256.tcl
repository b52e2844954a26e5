# Cluster flow settings of the 256x256 derivative that differ from the 1.0 GHz grade's: each K/V
# buffer on one fakeram7_256x256 in place of two fakeram_256x128, in release 1.0's outline.

# SRAMs
# Six macros: the two 256x256 K/V buffers and the four 256x32 of the released column. The power grid
# and the clock tree take their masters and their count from here.
set sram_cells {fakeram7_256x256 fakeram7_256x32}
set sram_count 6

# clock tree
# The delay line aims the top's registers 20 ps early against the tiles on the global routes, since the
# released column's register side came out later once routed. The derivative's first routed layout with
# that allowance came out the other way: its registers 16.0 ps earlier at SS than the line's global-route
# estimate (499.0 against 515.0 ps), and sign-off's mean arrival at them 15.5, 9.2 and 5.8 ps before
# release 1.0's 525.7, 379.8 and 296.7 ps at SS, TT and FF, 10.7 ps on the mean of SS and FF that the line
# balances. The allowance is smaller by that much.
set route_allowance 9.0

# spare cells
# Groups in the column west of the tiles, as in the 1.2 GHz grade, for about 1.5% of the top's final
# standard-cell area. The derivative's top grows less after placement than that grade's: with 2.3% at
# placement (25 groups) its first routed layout held 1.63%, 30.3 of 1,855.6 um2, after growing from
# 1,333.2 um2 at placement by a factor of 1.39. 1.5% times 1.39 is 2.1%.
set spare_share 0.021
set spare_west_of attn_tile

# column
# Release 1.0's column, from its floorplan log: 60.480 um wide, its port strip 5.616 um (the west edge of
# its first K/V SRAM) and the 256x32 stack at 46.224 um, all on the 0.432 um macro grid. The die, the
# tile sites and the pins stay release 1.0's, so only the K/V part is laid out again: the 256x256 of
# each buffer (A north, B south) mirrored so that its 523 signal pins face east, then the buffer strip
# along that pin edge, up to the 256x32 stack, whose place and orientation stay as released. The buffer
# strip takes the width that the one macro frees over the pair and its channel.
set released_column_um 60.480
set released_port_strip_um 5.616
set released_small_x_um 46.224
# The strip holds, per buffer, the launch flops of the write data, address and enables (266 falling-edge
# scan flops, about 97 um2) and the high-half register (128 scan flops, about 47 um2) at the pin edge.
# Its rows lose a halo to the macro on either side.
set buffer_strip_min_rows_um 4.0

proc column_plan {} {
  global db x_grid halo_x halo_y die_height small_width small_height
  global kv_master kv_width kv_height kv_x small_x column_width north_y south_y buffer_strip
  global released_column_um released_port_strip_um released_small_x_um buffer_strip_min_rows_um

  set kv_master [$db findMaster fakeram7_256x256]
  if {$kv_master eq "NULL"} {
    error "floorplan: the derivative's fakeram7_256x256 view is not loaded"
  }
  set kv_width [$kv_master getWidth]
  set kv_height [$kv_master getHeight]

  set column_width [units $released_column_um]
  set kv_x [units $released_port_strip_um]
  set small_x [units $released_small_x_um]
  foreach {name value} [list column $column_width "K/V SRAM" $kv_x "256x32 stack" $small_x] {
    if {$value % $x_grid} {
      error "floorplan: the $name edge at [microns $value] um is off the [microns $x_grid] um macro grid"
    }
  }
  if {2 * ($kv_height + 2 * $halo_y) > $die_height} {
    error "floorplan: two K/V SRAMs with halos do not fit the die height of [microns $die_height] um"
  }
  if {2 * $small_height > $kv_height} {
    error "floorplan: two 256x32 SRAMs are taller than one 256x256"
  }
  set buffer_strip [expr {$small_x - $kv_x - $kv_width}]
  set strip_rows [expr {$buffer_strip - 2 * $halo_x}]
  if {$strip_rows < [units $buffer_strip_min_rows_um]} {
    error "floorplan: the buffer strip leaves rows of [microns $strip_rows] um, under $buffer_strip_min_rows_um um"
  }
  set north_y [floor_to [expr {$die_height - $halo_y - $kv_height}] $::y_grid]
  set south_y [ceil_to $halo_y $::y_grid]
  puts [format "floorplan: column %.3f um: port strip %.3f, 256x256 %.3f, buffer strip %.3f (rows %.3f), 256x32 %.3f, sequencer strip %.3f um" \
    [microns $column_width] [microns $kv_x] [microns $kv_width] [microns $buffer_strip] [microns $strip_rows] \
    [microns $small_width] [microns [expr {$column_width - $small_x - $small_width}]]]
}

# Both K/V SRAMs are mirrored, so that the pins of the left edge face east into the buffer strip.
proc column_place_kv {} {
  global kv_x north_y south_y
  place [instance *buffer_a?u_row?u_macro fakeram7_256x256] $kv_x $north_y MY
  place [instance *buffer_b?u_row?u_macro fakeram7_256x256] $kv_x $south_y MY
}

# Launch flops beside their pins
# Each input of a 256x256 but its clock comes from a falling-edge launch flop, and both paths through
# that flop have half the period: from the load port's register (rising edge) into it, and from it into
# the SRAM's pin. Left free, a run with 23 spare groups put write_data_q[238] of buffer A in the gap
# between the SRAMs, 77 um south of its pin, and its path into the pin missed setup by 30.9 ps after the
# tree, which repair met by resizing 4,468 cells. Fixing each flop beside its pin kept those paths short
# but crowded the pin edge: 3 and 8 gcell edges overflowed at the end of global routing, with the flops
# at the SRAM's side of the strip and at the stack's side. Each buffer's launch flops are therefore kept
# in a region: the buffer strip over the span of the SRAM's driven pins and 2 um beyond, where the placer
# may spread them.
proc column_place_cells {} {
  global block
  set grouped 0
  foreach buffer {a b} {
    set macro [instance "*buffer_${buffer}?u_row?u_macro" fakeram7_256x256]
    set flops {}
    set low {}
    set high {}
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "clk"} {
        continue
      }
      # Synthesis keeps the wrapper's polarity with an inverter behind the flop's QN.
      set flop [driver_of [$iterm getNet]]
      if {$flop ne {} && [string match INV* [[$flop getMaster] getName]]} {
        set flop [driver_of [[$flop findITerm A] getNet]]
      }
      if {$flop eq {} || ![string match SDFL* [[$flop getMaster] getName]]} {
        error "floorplan: [$macro getName]/[$mterm getName] is not driven by a falling-edge scan flop"
      }
      lappend flops $flop
      set box [$iterm getBBox]
      set low [expr {$low eq {} ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq {} ? [$box yMax] : max($high, [$box yMax])}]
    }
    set macro_box [$macro getBBox]
    set region [odb::dbRegion_create $block "kv_launch_$buffer"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$macro_box xMax] [expr {max([$macro_box yMin], $low - [units 2.0])}] \
      $::small_x [expr {min([$macro_box yMax], $high + [units 2.0])}]
    set group [odb::dbGroup_create $region "kv_launch_$buffer"]
    foreach flop $flops {
      $group addInst $flop
    }
    incr grouped [llength $flops]
    puts [format "floorplan: %d launch flops of buffer %s kept in the strip from %.3f to %.3f um" \
      [llength $flops] $buffer [microns [expr {max([$macro_box yMin], $low - [units 2.0])}]] \
      [microns [expr {min([$macro_box yMax], $high + [units 2.0])}]]]
  }
}

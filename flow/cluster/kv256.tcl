# Cluster flow settings of the 256x256 derivative that differ from the 1.0 GHz grade's: each K/V
# buffer on one fakeram7_256x256 in place of two fakeram_256x128, in release 1.0's outline.

# SRAMs
# Six macros: the two 256x256 K/V buffers and the four 256x32 of the released column. The power grid
# and the clock tree take their masters and their count from here.
set sram_cells {fakeram7_256x256 fakeram7_256x32}
set sram_count 6

# spare cells
# As in the 1.2 GHz grade: groups in the column west of the tiles, 2.3% at placement for about 1.5% of
# the top's final cell area.
set spare_share 0.023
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

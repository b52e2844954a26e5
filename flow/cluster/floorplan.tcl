# attn_cluster floorplan

# design
foreach lef $::env(CLUSTER_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLUSTER_LIBS_SLOW) {
  read_liberty $lib
}
read_verilog $::env(CLUSTER_NETLIST)
link_design attn_cluster
read_sdc $::env(CLUSTER_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc units {value} {
  return [expr {round($value * $::dbu)}]
}

proc floor_to {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}

proc ceil_to {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc masters_of {cell} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  return $found
}

proc instance {pattern cell} {
  set found {}
  foreach inst [masters_of $cell] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $cell instances matching $pattern: [llength $found], expected exactly one"
  }
  return [lindex $found 0]
}

# level settings
# A derivative's settings may give a column of its own, by the procedures column_plan and
# column_place_kv; without them the column below is the released one.
if {[info exists ::env(CLUSTER_GRADE_SETTINGS)] && $::env(CLUSTER_GRADE_SETTINGS) ne ""} {
  source $::env(CLUSTER_GRADE_SETTINGS)
}

# sizes from the views
# Everything below is in database units. The grid for a macro's corner is the least common multiple of
# the site and the track pitch, so that its pins stay on the tracks of the top.
set site [[$db findMaster BUFx2_ASAP7_75t_R] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tech [$db getTech]
set m4_pitch [[$tech findLayer M4] getPitch]
set m5_pitch [[$tech findLayer M5] getPitch]
set x_grid [lcm $site_width $m5_pitch]
set y_grid [lcm $row_height $m4_pitch]

set tile_master [$db findMaster attn_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set small_master [$db findMaster fakeram7_256x32]
set small_width [$small_master getWidth]
set small_height [$small_master getHeight]

set halo_x [expr {20 * $site_width}]
set halo_y [expr {4 * $row_height}]

# tile array
# Channels and the east margin are the largest grid multiples that keep them at most 10 um.
set channel_limit [units 10.0]
set tile_pitch [floor_to [expr {$tile_width + $channel_limit}] $x_grid]
set channel [expr {$tile_pitch - $tile_width}]
set row0_y [floor_to [expr {$tile_height + $channel_limit}] $y_grid]
set die_height [ceil_to [expr {$row0_y + $tile_height}] $row_height]

if {[info commands column_plan] ne ""} {
  column_plan
} else {
  set kv_master [$db findMaster fakeram_256x128]
  set kv_width [$kv_master getWidth]
  set kv_height [$kv_master getHeight]

  if {2 * ($kv_height + 2 * $halo_y) > $die_height} {
    error "floorplan: two K/V SRAMs with halos ([microns [expr {2 * ($kv_height + 2 * $halo_y)}]] um) do not fit the die height of [microns $die_height] um"
  }
  if {2 * $small_height > $kv_height} {
    error "floorplan: two 256x32 SRAMs are taller than one 256x128"
  }

  # column
  # The column holds, west to east, the port strip, buffer SRAM turned to the east, the logic channel of
  # the pair, the other buffer SRAM facing west, the small SRAMs facing east, and the sequencer and
  # collector strip next to the tiles. The three logic strips share one width, the least that keeps the
  # cells, with scan flops in place of plain ones, to column_utilization of the free area. Taps and the
  # ends of the many short rows take roughly another tenth.
  set column_utilization 0.40
  set scan_growth [expr {[[$db findMaster SDFHx1_ASAP7_75t_R] getWidth] - [[$db findMaster DFFHQNx1_ASAP7_75t_R] getWidth]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {^DFF[HL]QN} [$master getName]]} {
      set cell_area [expr {$cell_area + double($scan_growth) * [$master getHeight]}]
    }
  }

  # West edges of the SRAM columns and of the tiles, for a given strip width.
  proc column_layout {strip} {
    set kv_west $strip
    set kv_east [ceil_to [expr {$kv_west + $::kv_width + $strip}] $::x_grid]
    set small [ceil_to [expr {$kv_east + $::kv_width + $::halo_x}] $::x_grid]
    set tiles [ceil_to [expr {$small + $::small_width + $strip}] $::x_grid]
    return [list $kv_west $kv_east $small $tiles]
  }

  proc free_area {strip} {
    set kv [expr {($::kv_width + 2.0 * $::halo_x) * ($::kv_height + 2.0 * $::halo_y)}]
    set small [expr {($::small_width + $::halo_x) * (2.0 * $::small_height + 2.0 * $::halo_y)}]
    set tile_halos [expr {2.0 * $::tile_height * $::halo_x}]
    return [expr {double([lindex [column_layout $strip] 3]) * $::die_height - 4 * $kv - 2 * $small - $tile_halos}]
  }

  set strip [ceil_to [expr {2 * $halo_x + [units 3.0]}] $x_grid]
  while {$cell_area / [free_area $strip] > $column_utilization} {
    incr strip $x_grid
  }

  lassign [column_layout $strip] kv_west_x kv_east_x small_x column_width

  set north_y [floor_to [expr {$die_height - $halo_y - $kv_height}] $y_grid]
  set south_y [ceil_to $halo_y $y_grid]

  puts [format "floorplan: cells %.1f um2 with scan flops, column %.3f um wide with logic strips of %.3f um, %.1f%% of %.1f um2" \
    [expr {$cell_area / $dbu / $dbu}] [microns $column_width] [microns $strip] \
    [expr {100.0 * $cell_area / [free_area $strip]}] [expr {[free_area $strip] / $dbu / $dbu}]]
}

set tile_east [expr {$column_width + 3 * $tile_pitch + $tile_width}]
set die_width [floor_to [expr {$tile_east + $channel_limit}] $site_width]

puts [format "floorplan: tile %.3f x %.3f um, channels %.3f um, row channel %.3f um, east margin %.3f um" \
  [microns $tile_width] [microns $tile_height] [microns $channel] [microns [expr {$row0_y - $tile_height}]] \
  [microns [expr {$die_width - $tile_east}]]]
puts [format "floorplan: die %.3f x %.3f um" [microns $die_width] [microns $die_height]]

# die and rows
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 0 [microns $die_width] [microns $die_height]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
# Row 0 runs west to east in the north half, row 1 comes back east to west mirrored, so each tile's
# outputs face the next tile's inputs and tile 7 drains beside the column.
proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient
  $inst setPlacementStatus FIRM
}

for {set index 0} {$index < 4} {incr index} {
  place [instance "*u_tile$index" attn_tile] [expr {$column_width + $index * $tile_pitch}] $row0_y R0
  place [instance "*u_tile[expr {7 - $index}]" attn_tile] [expr {$column_width + $index * $tile_pitch}] 0 MY
}

if {[info commands column_place_kv] ne ""} {
  column_place_kv
} else {
  # Each buffer pair faces its own logic channel: the west SRAM is mirrored so that its pins look east.
  place [instance *buffer_a?u_low?u_macro fakeram_256x128] $kv_west_x $north_y MY
  place [instance *buffer_a?u_high?u_macro fakeram_256x128] $kv_east_x $north_y R0
  place [instance *buffer_b?u_low?u_macro fakeram_256x128] $kv_west_x $south_y MY
  place [instance *buffer_b?u_high?u_macro fakeram_256x128] $kv_east_x $south_y R0
}

# Q staging and the scales of buffer A feed the sequencer beside tile 0; the results SRAM sits beside
# the drain pins of tile 7, with the scales of buffer B above it. The two SRAMs of a stack stay one
# grid step apart, because a wire to a pin at the end of one finds no room beside the other.
set stack_gap $y_grid
place [instance *query?u_staging?u_macro fakeram7_256x32] $small_x [expr {$north_y + $kv_height - $small_height}] MY
place [instance *buffer_a?u_scale?u_macro fakeram7_256x32] $small_x [expr {$north_y - $stack_gap}] MY
place [instance *buffer_b?u_scale?u_macro fakeram7_256x32] $small_x [expr {$south_y + $small_height + $stack_gap}] MY
place [instance *result?u_results?u_macro fakeram7_256x32] $small_x $south_y MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] has no place in the plan"
  }
}

# taps
# Tap cells also end every row, so a row piece of any length normally has two. A row that is left
# without one gets a tap in its middle, because the stock command leaves pieces under 14 um bare.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
tapcell -distance 25 -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x [microns $halo_x] -halo_width_y [microns $halo_y]

set taps_by_row [dict create]
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    incr tap_count
  }
}

set added_taps 0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {[$box xMax] - [$box xMin]}]
  if {$length < [units 14.0]} {
    incr short_rows
  }
  if {$length < [$tap_master getWidth]} {
    continue
  }
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach span [dict get $taps_by_row [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    set middle [floor_to [expr {([$box xMin] + [$box xMax] - [$tap_master getWidth]) / 2 - [$box xMin]}] $site_width]
    set tap [odb::dbInst_create $block $tap_master "TAP_row_[incr added_taps]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {[$box xMin] + $middle}] [$box yMin]
    $tap setPlacementStatus FIRM
  }
}
puts "floorplan: [llength [$block getRows]] rows, $short_rows of them under 14 um; $tap_count taps from tapcell, $added_taps added in rows without one"

# cells beside the tiles
# Each placement searches the row under the given point for the nearest free sites, outwards from the
# wanted x, and leaves the cell fixed there.
proc place_cell {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || [$box xMax] - [$box xMin] < $width} {
      continue
    }
    set gap [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $row]
    }
  }
  if {$best eq {}} {
    error "floorplan: no row near [microns $x] [microns $y] for [$inst getName]"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set taken {}
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![$other isPlaced] || [[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set sites [expr {([$box xMax] - [$box xMin] - $width) / $::site_width}]
  set wanted [expr {round(double($x - [$box xMin]) / $::site_width)}]
  for {set step 0} {$step <= 2 * $sites} {incr step} {
    set site [expr {$wanted + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {$site < 0 || $site > $sites} {
      continue
    }
    set left [expr {[$box xMin] + $site * $::site_width}]
    set free 1
    foreach span $taken {
      if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "floorplan: row [$row getName] has no free sites for [$inst getName]"
}

# The point just outside the tile's halo, level with the pin, on the side the pin faces.
proc beside {tile pin_box width} {
  set tile_box [$tile getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$tile_box xMin] < [$tile_box xMax] - [$pin_box xMax]} {
    return [list [expr {[$tile_box xMin] - $::halo_x - $width}] $y]
  }
  return [list [expr {[$tile_box xMax] + $::halo_x}] $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set tiles [lsort [masters_of attn_tile]]

# Root clock gates sit at each tile's clock pin, so the gated net is a short stub and the trunk reaches
# every gate at the same distance from the row channel.
foreach tile $tiles {
  set clock_pin [$tile findITerm clk_core]
  set gate [driver_of [$clock_pin getNet]]
  if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
    error "floorplan: [$tile getName]/clk_core is not driven by a clock gate"
  }
  place_cell $gate {*}[beside $tile [$clock_pin getBBox] [[$gate getMaster] getWidth]]
}

# Tie cells get one copy per tile and kind, placed beside the pins that they hold, so that no tie net
# runs between tiles.
set tie_count 0
foreach tile $tiles {
  set held [dict create]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set tie [driver_of $net]
    if {$tie ne {} && [string match TIE* [[$tie getMaster] getName]]} {
      dict lappend held [[$tie getMaster] getName] $iterm
    }
  }
  dict for {cell iterms} $held {
    set master [$db findMaster $cell]
    set name "tie_[string tolower [string range $cell 3 4]]_[$tile getName]"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$tie findITerm [$mterm getName]] connect $net
      }
    }
    set y_sum 0
    foreach iterm $iterms {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      set y_sum [expr {$y_sum + [[$iterm getBBox] yMin]}]
      set old_driver [driver_of $old]
      if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old
      }
    }
    set pin_box [[lindex $iterms 0] getBBox]
    lassign [beside $tile $pin_box [$master getWidth]] x
    place_cell $tie $x [expr {$y_sum / [llength $iterms]}]
    incr tie_count
  }
}
puts "floorplan: [llength $tiles] root clock gates and $tie_count tie cells placed beside the tiles"

# pins
# Every chip-facing port is on the west edge. The load port sits around the middle of the column
# where both buffer pairs are equally far, APB and test pins in the north, the result port in the
# south beside the collector. clk_core enters level with the channel between the tile rows, where
# the clock trunk starts.
proc bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set m4_origin [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 0]
set m4_width [[$tech findLayer M4] getWidth]
set pin_size [list [microns [expr {2 * $m4_pitch}]] [microns $m4_width]]
set pin_x [microns $m4_pitch]

proc place_port {name y} {
  place_pin -pin_name $name -layer M4 -location [list $::pin_x [microns $y]] -pin_size $::pin_size
}

proc place_group {names low high} {
  set count [llength $names]
  set pitch [floor_to [expr {($high - $low) / max($count, 1)}] $::m4_pitch]
  if {$pitch < 2 * $::m4_pitch} {
    error "floorplan: [llength $names] pins do not fit between [microns $low] and [microns $high] um"
  }
  set y [expr {[ceil_to [expr {$low - $::m4_origin}] $::m4_pitch] + $::m4_origin + $pitch / 2 / $::m4_pitch * $::m4_pitch}]
  foreach name $names {
    place_port $name $y
    incr y $pitch
  }
}

set load_pins [bits s_load_t*]
set result_pins [bits m_result_t*]
set apb_pins [concat [bits apb_*] [bits pclk] [bits presetn]]
set test_pins [concat [bits test_mode] [bits scan_en] [bits scan_in*] [bits scan_out*] [bits core_rst_n]]
set clock_y [expr {[floor_to [expr {($tile_height + $row0_y) / 2 - $m4_origin}] $m4_pitch] + $m4_origin}]
set edge_margin [units 2.0]

set load_half [expr {[llength $load_pins] * 3 * $m4_pitch / 2}]
place_group [lrange $load_pins 0 [expr {[llength $load_pins] / 2 - 1}]] [expr {$clock_y - $load_half}] [expr {$clock_y - 2 * $m4_pitch}]
place_group [lrange $load_pins [expr {[llength $load_pins] / 2}] end] [expr {$clock_y + 2 * $m4_pitch}] [expr {$clock_y + $load_half}]
place_port clk_core $clock_y
place_group $result_pins $edge_margin [expr {$clock_y - $load_half - $edge_margin}]
set north_pins [concat $test_pins $apb_pins]
place_group $north_pins [expr {$clock_y + $load_half + $edge_margin}] [expr {$die_height - $edge_margin}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no place on the west edge"
  }
}

# channels
# Soft blockages keep the column's logic out of the channels and the east margin during global
# placement. Buffers that repair adds on the nets to the tiles' control pins may still be legalized
# there.
set channel_boxes {}
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box xMax] < $tile_east} {
    lappend channel_boxes [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
}
lappend channel_boxes [list $column_width $tile_height $die_width $row0_y]
lappend channel_boxes [list $tile_east 0 $die_width $die_height]
foreach box $channel_boxes {
  create_blockage -region [lmap value $box {microns $value}] -soft
}

# scan flops
source [file join [file dirname [info script]] scan.tcl]
scan::swap_flops

# A derivative's settings may place cells of its column once the scan flops are in.
if {[info commands column_place_cells] ne ""} {
  column_place_cells
}

write_db $::env(CLUSTER_OUT)/1_floorplan.odb
write_def $::env(CLUSTER_OUT)/1_floorplan.def

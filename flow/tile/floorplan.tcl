# Tile floorplan: die, rows, tracks, scan flops, pins and taps
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
source $flow_dir/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FLOW_SDC)

# die size
# The core holds the synthesized cells, plus what the scan flops add over the plain ones, at the planned
# utilization. Its side is rounded to the nearest step of the common grid. The rails stop half a step
# inside the die, which keeps the power grid's only pins on the M5 straps.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan::twin [$master getName]]
  if {$twin ne "" && ![scan::excluded [$inst getName]]} {
    set twin [$db findMaster $twin]
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}
set core_side [expr {sqrt(($cell_area + $scan_growth) / $core_utilization)}]
set core_side [expr {round($core_side / $die_grid) * $die_grid}]
if {[info exists fixed_core_side]} {
  set core_side $fixed_core_side
}
set margin [expr {$die_grid / 2}]
set side [expr {$core_side + 2 * $margin}]
set site [[[$db findMaster $scan_flop] getSite] getName]
initialize_floorplan -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, die %.2f um square, utilization %.1f%%" \
  $cell_area $scan_growth $side [expr {100.0 * ($cell_area + $scan_growth) / $core_side / $core_side}]]

# scan flops
scan::swap_flops

# pins
# West edge, north to south: stream inputs, control pins around clk_core at the middle, drain inputs.
# Each stream and drain output sits on the east edge on the track of its input.
proc ports_like {block pattern} {
  lsort -dictionary [lmap port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} { $port getName } else continue
  }]
}
set stream [ports_like $block stream_in_*]
set drain [ports_like $block drain_in_*]
set control {}
foreach pattern {rst_n tile_id* scan_*} {
  lappend control {*}[ports_like $block $pattern]
}
set north_control [lrange $control 0 [expr {[llength $control] / 2 - 1}]]
set south_control [lrange $control [llength $north_control] end]
set north [concat $north_control $stream]
set south [concat $south_control $drain]

set tracks [[$block findTrackGrid [[$db getTech] findLayer $pin_layer]] getGridY]
set middle [expr {[llength $tracks] / 2}]
set slots [expr {max([llength $north], [llength $south]) + 1}]
set step [expr {($middle - 1) / $slots}]
# Pins take the layer's minimum width, and the length of its minimum area, from the die edge inward.
set pin_size {0.084 0.024}
set west_x [expr {[lindex $pin_size 0] / 2}]
set east_x [expr {$side - $west_x}]
proc track_y {index} {
  expr {double([lindex $::tracks $index]) / $::dbu}
}

place_pin -pin_name clk_core -layer $pin_layer -location [list $west_x [track_y $middle]] -pin_size $pin_size
foreach side_ports [list $north $south] direction {1 -1} {
  set index $middle
  foreach name $side_ports {
    incr index [expr {$direction * $step}]
    place_pin -pin_name $name -layer $pin_layer -location [list $west_x [track_y $index]] -pin_size $pin_size
    if {[string match {*_in_*} $name] && ![string match scan_* $name]} {
      place_pin -pin_name [string map {_in_ _out_} $name] -layer $pin_layer \
        -location [list $east_x [track_y $index]] -pin_size $pin_size
    }
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

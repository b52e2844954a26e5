# attn_cluster clock trees and timing repair

source [file join [file dirname [info script]] clock_figures.tcl]

# SRAMs of the column, unless the level's settings give another count, and whether each is clocked
# through a gate of its own
set sram_count 8
set gated_srams 0
if {[info exists ::env(CLUSTER_GRADE_SETTINGS)] && $::env(CLUSTER_GRADE_SETTINGS) ne ""} {
  source $::env(CLUSTER_GRADE_SETTINGS)
}

define_corners slow fast
foreach lib $::env(CLUSTER_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLUSTER_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(CLUSTER_OUT)/3_place.odb

# Both modes are timed, so that hold is repaired on the shift paths along the chains as well.
read_sdc -mode func $::env(CLUSTER_SDC)
read_sdc -mode shift $::env(CLUSTER_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(CLUSTER_LIBS_SLOW)
define_scene shift_fast -mode shift -liberty $::env(CLUSTER_LIBS_FAST)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(CLUSTER_OUT)/reports
file mkdir $reports

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc units {value} {
  return [expr {round($value * $::dbu)}]
}

# Puts a new cell in the row nearest to a point; detailed placement makes it legal later.
proc place_near {inst x y} {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < [[$inst getMaster] getWidth]} {
      continue
    }
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq {} || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
  set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
}

# Clock arrivals and timing are taken from global routes, since placement estimates put the trunk
# 100 ps off its extracted delay.
proc measure_on_routes {} {
  detailed_placement
  global_route
  estimate_parasitics -global_routing
}

# sinks left out of the register tree
# The root gates get the trunk below. The SRAM clock pins are hung on the register tree after it is
# built, because the tree builder would give them a macro tree of their own, clocked far ahead of
# the flops beside them. Where a gate clocks the SRAM, the gate's clock pin is taken off instead.
set clock_net [[$block findBTerm clk_core] getNet]
set srams {}
set root_gates {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set pin [$inst findITerm clk]
    if {$gated_srams} {
      set gate {}
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
      if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName]/clk is not driven by a clock gate"
      }
      dict set sram_gates $inst $gate
      set pin [$gate findITerm CLK]
    }
  } elseif {[string match *u_tile_gate*.u_icg [$inst getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {[$pin getNet] ne $clock_net} {
    error "cts: [$inst getName] is not clocked by clk_core directly"
  }
  $pin disconnect
  if {[string match fakeram* $master]} {
    lappend srams $inst
  } else {
    lappend root_gates $inst
  }
}
if {[llength $srams] != $sram_count || [llength $root_gates] != 8} {
  error "cts: found [llength $srams] SRAMs and [llength $root_gates] root gates, expected $sram_count and 8"
}

# register and APB trees
# These trees and the delay line below are built of LVT buffers and the trunk of RVT ones. The
# trunk's long wires scale less from corner to corner than cells do, and with this mix the top's
# registers and the tiles' follow each other from the slow corner to the fast one.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst 1
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_size 16 -sink_clustering_max_diameter 25 -apply_ndr none
set tree_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend tree_cells $inst
  }
}
puts "cts: [llength $tree_cells] cells in the register and APB trees"

# SRAM clocks
# Each SRAM gets a buffer of its own beside the nearest leaf buffer of the ungated register tree, fed
# from the same net, so that its clock pin sees the arrival of the flops around it without loading
# their net. The buffer is sized below, once the delay line is in.
proc ungated {inst} {
  set net [[$inst findITerm A] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst $tree_cells {
  if {![string match BUF* [[$inst getMaster] getName]] || ![ungated $inst]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}

set clock_cells {}
set sram_buffers [dict create]
set sram_leaves [dict create]
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set nearest {}
  foreach leaf $leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  set leaf [lindex $nearest 1]
  set name "clk_sram_[string map {.u_macro {}} [$sram getName]]"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  if {$gated_srams} {
    # The buffer goes behind the gate, beside the SRAM's clock pin, since the gate alone is too weak
    # for that pin. The gate's clock is tapped from the leaf's net for now.
    set gate [dict get $sram_gates $sram]
    set gated_net [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $gated_net
    [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
    set gate_box [$gate getBBox]
    place_near $buffer [$gate_box xMin] [$gate_box yMin]
    dict set sram_leaves $sram $leaf
  } else {
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set leaf_box [$leaf getBBox]
    place_near $buffer [$leaf_box xMax] [$leaf_box yMin]
  }
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend clock_cells $buffer
  dict set sram_buffers $buffer [$sram getName]
}

# trunk and root gate tree
# The trunk runs east from the port along the channel between the tile rows to the middle of the
# root gates. There a balanced tree of buffers splits it twice. Each of its four taps sits in the
# channel midway between the gate of tile k in the north row and that of tile 7 - k in the south
# row, so that both gates are equally far away.
set tiles_north {}
set tiles_south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_tile"} {
    if {[$inst getOrient] eq "R0"} {
      lappend tiles_north [[$inst getBBox] yMin]
    } else {
      lappend tiles_south [[$inst getBBox] yMax]
    }
  }
}
set channel_y [expr {([tcl::mathfunc::min {*}$tiles_north] + [tcl::mathfunc::max {*}$tiles_south]) / 2}]

proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set gates [dict create]
foreach gate $root_gates {
  regexp {u_tile_gate(\d)} [$gate getName] -> number
  dict set gates $number $gate
}

set tree_buffer [$db findMaster BUFx16f_ASAP7_75t_R]
set tree_nets {}

proc tree_buffer {name x input} {
  set inst [odb::dbInst_create $::block $::tree_buffer $name]
  set net [odb::dbNet_create $::block "${name}_out"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_near $inst $x $::channel_y
  lappend ::clock_cells $inst
  lappend ::tree_nets $net
  return $net
}

set taps {}
for {set tap 0} {$tap < 4} {incr tap} {
  lappend taps [expr {([pin_x [dict get $gates $tap] CLK] + [pin_x [dict get $gates [expr {7 - $tap}]] CLK]) / 2}]
}
set west_x [expr {([lindex $taps 0] + [lindex $taps 1]) / 2}]
set east_x [expr {([lindex $taps 2] + [lindex $taps 3]) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]

# The trunk gets a buffer at the port and then one at most every trunk_step.
set trunk_step [units 100]
set port_x [[[$block findBTerm clk_core] getBBox] xMax]
set segments [expr {int(ceil(double($root_x - $port_x) / $trunk_step))}]
set net [tree_buffer clk_trunk_0 $port_x $clock_net]
for {set stage 1} {$stage < $segments} {incr stage} {
  set net [tree_buffer clk_trunk_$stage [expr {$port_x + ($root_x - $port_x) * $stage / $segments}] $net]
}
set root_net [tree_buffer clk_tree_root $root_x $net]
set west_net [tree_buffer clk_tree_west $west_x $root_net]
set east_net [tree_buffer clk_tree_east $east_x $root_net]
for {set tap 0} {$tap < 4} {incr tap} {
  set tap_net [tree_buffer clk_tree_tap_$tap [lindex $taps $tap] [expr {$tap < 2 ? $west_net : $east_net}]]
  [[dict get $gates $tap] findITerm CLK] connect $tap_net
  [[dict get $gates [expr {7 - $tap}]] findITerm CLK] connect $tap_net
}
puts [format "cts: trunk of %d buffers from the port to x = %.1f um at y = %.1f um, taps at %s um" \
  $segments [microns $root_x] [microns $channel_y] [join [lmap x $taps {format %.1f [microns $x]}] {, }]]

# Clock nets above the registers and gates, the trunk among them, run on M6 and M7. The trunk and
# the tree above the taps get twice the spacing there. The kit's width table has no wider wire that
# its vias can land on, so the width stays.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal M2-M7 -clock M6-M7

# delay line
# The top's registers sit near the port, so their tree is much shorter than the way to a tile's
# registers. A line of buffers between the port and the register tree makes up the difference: the
# mean arrival at the top's registers is matched to the mean tile pin arrival plus the tile's own
# mean insertion, taking the mean gap over both corners, since the trunk and the line scale apart.
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne [$block findInst clk_trunk_0]} {
    lappend register_roots $iterm
  }
}
set line_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set line_cells {}
set line_nets {}
set_propagated_clock [all_clocks]

proc set_line {stages} {
  foreach inst $::line_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $::line_nets {
    odb::dbNet_destroy $net
  }
  set ::line_cells {}
  set ::line_nets {}
  set net $::clock_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $::block $::line_buffer "clk_delay_$stage"]
    set next [odb::dbNet_create $::block "clk_delay_${stage}_out"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    place_near $inst [units [expr {1.0 + $stage}]] $::channel_y
    lappend ::line_cells $inst
    lappend ::line_nets $next
    set net $next
  }
  foreach iterm $::register_roots {
    $iterm disconnect
    $iterm connect $net
  }
}

# After detailed routing and extraction the register side came out 10 to 12 ps later against the
# trunk than on these global routes, in the first three routed runs, so the line aims that much early.
# A level's settings may give another allowance from its own routed runs.
if {![info exists route_allowance]} {
  set route_allowance 20.0
}

proc line_gap {} {
  set gaps {}
  dict for {scene range} [tile_insertions] {
    set target [expr {[mean_arrival [tile_pins] $scene] + [mean $range] - $::route_allowance}]
    set registers [mean_arrival [register_pins clk_core] $scene]
    puts [format "cts: %s: delay line of %d buffers, top registers %.1f ps against a target of %.1f ps" \
      $scene [llength $::line_cells] $registers $target]
    lappend gaps [expr {$target - $registers}]
  }
  return [mean $gaps]
}

set stage_delay 25.0
set stages 0
for {set round 0} {$round < 5} {incr round} {
  set_line $stages
  measure_on_routes
  set gap [line_gap]
  if {$round > 0 && $stages != $last_stages} {
    set stage_delay [expr {max(5.0, ($last_gap - $gap) / double($stages - $last_stages))}]
  }
  set change [expr {round($gap / $stage_delay)}]
  if {$change == 0 || $stages + $change < 0} {
    break
  }
  set last_stages $stages
  set last_gap $gap
  incr stages $change
}

# A stage is about 25 ps at the slow corner. The sizes of the last two buffers take up the rest. The
# loop's rounding can leave the line a stage short, so a line one stage longer is sized as well: with
# the last buffer's size alone, the top's registers stayed 8.6 ps early, and with the spread of their
# own tree the earliest of them sat 31 ps before the tiles' mean.
proc size_line_end {sizes} {
  set tuned [lrange $::line_cells end-1 end]
  set best {}
  foreach first $sizes {
    foreach second [expr {[llength $tuned] > 1 ? $sizes : {{}}}] {
      foreach inst $tuned size [list $first {*}$second] {
        $inst swapMaster [$::db findMaster $size]
      }
      estimate_parasitics -global_routing
      set gap [line_gap]
      if {$best eq {} || abs($gap) < abs([lindex $best 0])} {
        set best [list $gap [list $first {*}$second]]
      }
    }
  }
  return $best
}
set line_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set candidates [list $stages]
if {$gap > 0} {
  lappend candidates [expr {$stages + 1}]
}
set best {}
foreach count $candidates {
  if {$count != [llength $line_cells]} {
    set_line $count
    measure_on_routes
  }
  if {$count == 0} {
    set best [list [line_gap] {} 0]
    continue
  }
  set sized [size_line_end $line_sizes]
  if {$best eq {} || abs([lindex $sized 0]) < abs([lindex $best 0])} {
    set best [list {*}$sized $count]
  }
}
lassign $best gap sizes count
if {$count != [llength $line_cells]} {
  set_line $count
  measure_on_routes
}
foreach inst [lrange $line_cells end-1 end] size $sizes {
  if {$size ne {}} {
    $inst swapMaster [$db findMaster $size]
  }
}
estimate_parasitics -global_routing
puts [format "cts: delay line of %d buffers, the last ones %s, %.1f ps from the target" $count \
  [join $sizes ", "] [line_gap]]
set clock_cells [concat $clock_cells $line_cells]

# Each SRAM buffer takes the size that brings its SRAM nearest to the mean of the top's registers.
set registers [dict create]
foreach scene {slow fast} {
  dict set registers $scene [mean_arrival [register_pins clk_core] $scene]
}

proc sram_error {sram_pin} {
  return [mean [lmap scene {slow fast} {
    expr {abs([mean [arrival $sram_pin $scene]] - [dict get $::registers $scene])}
  }]]
}

set buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

if {!$gated_srams} {
  dict for {buffer sram} $sram_buffers {
    set sram_pin [get_pins "$sram/clk"]
    set best {}
    foreach size $buffer_sizes {
      $buffer swapMaster [$db findMaster $size]
      estimate_parasitics -global_routing
      set error [sram_error $sram_pin]
      if {$best eq {} || $error < [lindex $best 0]} {
        set best [list $error $size]
      }
    }
    $buffer swapMaster [$db findMaster [lindex $best 1]]
    puts [format "cts: %s is %s, %.1f ps from the registers' mean" [$buffer getName] [lindex $best 1] [lindex $best 0]]
  }
}

# gated SRAM branches
# The gate makes a branch later than a leaf, so each gate may tap the register tree up to two nets
# above its leaf. Every tap is tried with every size of the SRAM's buffer, on global routes, and the
# pair that brings the SRAM nearest to the registers' mean is kept.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

if {$gated_srams} {
  set taps [dict create]
  dict for {sram leaf} $sram_leaves {
    set nets [list [[$leaf findITerm A] getNet]]
    set driver [net_driver [lindex $nets end]]
    while {[llength $nets] < 3 && $driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
      set upper [[$driver findITerm A] getNet]
      if {$upper eq $clock_net || [llength [$upper getBTerms]]} {
        break
      }
      lappend nets $upper
      set driver [net_driver $upper]
    }
    dict set taps $sram $nets
  }
  set sram_buffer [dict create]
  dict for {buffer sram} $sram_buffers {
    dict set sram_buffer $sram $buffer
  }

  set best [dict create]
  for {set level 0} {$level < 3} {incr level} {
    set moved 0
    dict for {sram nets} $taps {
      if {$level < [llength $nets]} {
        set clock_pin [[dict get $sram_gates $sram] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [lindex $nets $level]
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
    measure_on_routes
    dict for {sram nets} $taps {
      if {$level >= [llength $nets]} {
        continue
      }
      set buffer [dict get $sram_buffer [$sram getName]]
      set sram_pin [get_pins "[$sram getName]/clk"]
      foreach size $buffer_sizes {
        $buffer swapMaster [$db findMaster $size]
        estimate_parasitics -global_routing
        set error [sram_error $sram_pin]
        if {![dict exists $best $sram] || $error < [lindex [dict get $best $sram] 0]} {
          dict set best $sram [list $error $level $size]
        }
      }
      $buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
    }
  }

  dict for {sram choice} $best {
    lassign $choice error level size
    set clock_pin [[dict get $sram_gates $sram] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex [dict get $taps $sram] $level]
    [dict get $sram_buffer [$sram getName]] swapMaster [$db findMaster $size]
  }
  measure_on_routes
  dict for {sram choice} $best {
    lassign $choice error level size
    set gate [dict get $sram_gates $sram]
    puts [format "cts: %s: gate on %s (%d above the leaf), buffer %s, %.1f ps from the registers' mean" \
      [$sram getName] [[[$gate findITerm CLK] getNet] getName] $level $size \
      [sram_error [get_pins "[$sram getName]/clk"]]]
  }
}

# Hand-placed clock cells, the root gates and the tree builder's cells stay as they are from here on.
detailed_placement
set fixed_gates [concat $root_gates [dict values $sram_gates]]
foreach inst [concat $clock_cells $fixed_gates] {
  $inst setPlacementStatus FIRM
}
# Their nets stay free, because the router leaves nets under dont_touch unrouted.
set_dont_touch [get_cells [lmap inst [concat $clock_cells $tree_cells $fixed_gates] {$inst getName}]]

# constraints behind the tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc -mode func $::env(CLUSTER_SDC)
read_sdc -mode shift $::env(CLUSTER_SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
measure_on_routes

# timing repair
# Input ports count from the mean register arrival, about 300 ps (fast) to 550 ps (slow) behind the
# port, and no reconvergence credit comes back for the reference pin, so the 5% derates alone cost
# every load port input about a tenth of that in hold. The kit's HB delay cells are freed for this
# repair, since they give twice the delay of a BUFx2 for its area.
global_route -start_incremental
repair_timing -setup
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
with_output_to_variable text {report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end}
set misses [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> endpoint slack]} {
    dict incr misses [lindex [split $endpoint /] end]
  }
}
puts "cts: hold misses before repair, by pin: $misses"
repair_timing -hold -hold_margin 10

# Hold at the result port in flat timing
# Port budgets count from a register near the mean clock arrival of the layout that is timed: at the
# top alone one of the top's own registers, in flat timing of the whole cluster a register in a tile,
# which the clock reaches about 23 ps later at FF. The result port's output registers sit on an early
# branch of the top's tree, and flat timing read hold at their outputs up to 1.3 ps short, where the
# top alone reads +26 ps on the flow's estimates. Hold repair does not see the flat reference, so each
# of the port's outputs gets one HB1 delay cell (about 15 ps at FF); their setup has over 400 ps.
foreach port [get_ports {m_result_tvalid m_result_tdata* m_result_tlast}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [$net getName] -buffer_name port_hold -net_name port_hold
}
set_dont_use $::env(DONT_USE)
detailed_placement
global_route -end_incremental
check_placement -verbose

# reports
estimate_parasitics -global_routing
write_clock_figures $reports/4_cts_clock.rpt
report_worst_slack -max > $reports/4_cts_slack.rpt
report_tns >> $reports/4_cts_slack.rpt
report_worst_slack -min >> $reports/4_cts_slack.rpt
report_design_area >> $reports/4_cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold.rpt

write_db $::env(CLUSTER_OUT)/4_cts.odb
write_def $::env(CLUSTER_OUT)/4_cts.def

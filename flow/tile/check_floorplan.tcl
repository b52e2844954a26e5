# Holds a DEF of the tile, from the floorplan or from placement, and the flow's settings to the
# floorplan and scan targets. Exits 1 on any fault.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

set faults 0
proc fault {text} {
  puts "check_floorplan: $text"
  incr ::faults
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# die
if {[$die dx] != [$die dy]} {
  fault "die is [expr {double([$die dx]) / $dbu}] by [expr {double([$die dy]) / $dbu}] um, not square"
}

# cells
set cell_area 0.0
set taps 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { fault "macro [$inst getName] ($name) in a logic-only tile" }
  if {$name eq $tap_cell} {
    incr taps
    continue
  }
  if {$name in $fill_cells} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name] && ![scan::excluded [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
puts [format "check_floorplan: %s die %.2f um, utilization %.1f%%, %d taps" \
  $stage [expr {double([$die dx]) / $dbu}] [expr {100 * $utilization}] $taps]
if {[info exists fixed_core_side]} {
  set core_side [expr {double([$core dx]) / $dbu}]
  if {abs($core_side - $fixed_core_side) > 0.001 || [$core dx] != [$core dy]} {
    fault [format "core is %.3f um, not the released %.2f um square" $core_side $fixed_core_side]
  }
  if {$utilization > $utilization_budget} {
    fault [format "utilization %.1f%% is over the budget of %.0f%%" [expr {100 * $utilization}] \
      [expr {100 * $utilization_budget}]]
  }
} elseif {$stage eq "floorplan" && abs($utilization - $core_utilization) > 0.02} {
  fault [format "utilization %.1f%% is not within 2 points of %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}]]
}
if {$taps < [llength [$block getRows]]} {
  fault "$taps tap cells for [llength [$block getRows]] rows"
}
if {[llength $plain_flops]} {
  fault "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}

# routing layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M5" || $min_routing_layer ni {M1 M2}} {
  fault "routing layers $min_routing_layer to $max_routing_layer, not within M1 to M5 up to M5"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { fault "[$net getName] has a shape on [$layer getName]" }
    }
  }
}

# pins
proc pin_place {port} {
  set bpin [lindex [$port getBPins] 0]
  if {$bpin eq ""} { return {} }
  set box [lindex [$bpin getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set west_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set place [pin_place $port]
  if {[$port getSigType] in {POWER GROUND}} {
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $strap_layer} { fault "supply pin $name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  if {$place eq ""} {
    fault "pin $name is not placed"
    continue
  }
  lassign $place layer x_min x_max y
  set west [expr {$x_min == [$die xMin]}]
  set east [expr {$x_max == [$die xMax]}]
  if {[string match {stream_out_*} $name] || [string match {drain_out_*} $name]} {
    set input [$block findBTerm [string map {_out_ _in_} $name]]
    set input_place [expr {$input eq "NULL" ? {} : [pin_place $input]}]
    if {!$east || $layer ne $pin_layer} { fault "pin $name is not on $pin_layer on the east edge" }
    if {$input_place eq "" || [lindex $input_place 3] != $y} {
      fault "pin $name is not at the offset of [string map {_out_ _in_} $name]"
    }
    continue
  }
  if {!$west} { fault "pin $name is not on the west edge" }
  if {([string match {stream_in_*} $name] || [string match {drain_in_*} $name]) && $layer ne $pin_layer} {
    fault "pin $name is not on $pin_layer"
  }
  if {$name eq "clk_core" && abs($y - ([$die yMin] + [$die yMax]) / 2) > $dbu / 2} {
    fault "clk_core is [expr {double($y) / $dbu}] um up the west edge, not at its middle"
  }
}

# scan chains
# Each chain is followed from its scan_in port, through buffers and inverters, from scan input to the
# next flop's scan input until it reaches its scan_out port.
proc chain_links {net} {
  set links {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[string match {scan_out*} [$port getName]]} { lappend links [list port [$port getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend links [list flop $inst]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $links
}

if {$stage eq "place"} {
  set inputs [lsort -dictionary [lmap port [$block getBTerms] {
    if {[string match {scan_in*} [$port getName]]} { $port getName } else continue
  }]]
  set lengths {}
  set chained 0
  foreach scan_in $inputs {
    set expected [string map {scan_in scan_out} $scan_in]
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    while 1 {
      set links [expr {$net eq "NULL" ? {} : [chain_links $net]}]
      if {[llength $links] != 1} {
        fault "chain from $scan_in splits or ends after $length flops ([llength $links] links)"
        break
      }
      lassign [lindex $links 0] kind object
      if {$kind eq "port"} {
        if {$object ne $expected} { fault "chain from $scan_in ends at $object" }
        break
      }
      incr length
      set net [[$object findITerm QN] getNet]
      if {$length > [llength [$block getInsts]]} {
        fault "chain from $scan_in loops"
        break
      }
    }
    lappend lengths $length
    incr chained $length
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $scan_flop $scan_flop_falling]} { incr scan_flops }
  }
  puts "check_floorplan: chains of $lengths flops"
  if {[llength $inputs] != 4} { fault "[llength $inputs] scan chains, not 4" }
  if {$chained != $scan_flops} { fault "$chained of $scan_flops scan flops are on the chains" }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "chain lengths $lengths differ by more than one flop"
  }
}

if {$faults} {
  puts "check_floorplan: $faults fault(s) in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: $::env(CHECK_DEF) meets the floorplan and scan targets"

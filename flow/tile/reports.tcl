# Stage reports shared by the clock tree and routing stages

# cell area, and the share of it in hold buffers (repair names them hold<N>), which is returned
proc report_cell_mix {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set hold_area 0.0
  set cells 0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
      incr hold_cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set hold_share [expr {100 * $hold_area / $area}]
  puts [format "cells %d, area %.1f um2, utilization %.1f%%, hold buffers %d (%.2f%% of cell area)" \
    $cells $area [expr {100 * $area / $core_area}] $hold_cells $hold_share]
  return $hold_share
}

# insertion delay and skew of clk_core at each corner
proc report_clock_tree {corners} {
  foreach corner $corners {
    puts "clock tree at $corner"
    report_clock_latency -clock clk_core -corner $corner -digits 1
    report_clock_skew -clock clk_core -corner $corner -digits 1
    report_clock_skew -hold -clock clk_core -corner $corner -digits 1
  }
}

# setup and hold at each corner
proc report_corner_slack {corners} {
  foreach corner $corners {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# The scan enable reaches every flop and clock gate, so it must have a buffer tree. Returns the faults.
proc check_scan_enable_tree {max_fanout} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set sinks 0
  set widest 0
  set faults {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
    if {$loads > $max_fanout} { lappend faults "scan_en net [$net getName] drives $loads pins" }
  }
  puts "scan_en tree: $buffers buffers, $sinks scan and clock-gate pins, widest net $widest loads"
  if {$buffers == 0} { lappend faults "scan_en has no buffer tree" }
  return $faults
}

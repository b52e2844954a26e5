# Standard-cell power of the flat cluster over one window of the workload, from that window's activity

source [file join [file dirname [info script]] flat_design.tcl]

set window $::env(FLAT_WINDOW)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

read_vcd -nets -scope $::env(FLAT_ACTIVITY_SCOPE) $::env(FLAT_ACTIVITY)

# Every pin must take its activity from the dump, so that no default activity enters the figure.
with_output_to_variable annotation { report_activity_annotation }
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set counts $source $count
  }
}
if {![dict exists $counts vcd]} {
  puts "window_power: no pin took its activity from $::env(FLAT_ACTIVITY)"
  exit 1
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set dumped [dict get $counts vcd]
puts [format "window_power: %d of %d pins from the dump" $dumped $pins]
if {$dumped < 0.99 * $pins} {
  puts "window_power: FAIL, [expr {$pins - $dumped}] pins have no activity from the dump"
  exit 1
}

# The root-gated clock of every tile must come from the dump, and no faster than clk_core itself, which
# shows that the dump and the clock share one time base.
set period [get_property [get_clocks clk_core] period]
set fastest [expr {2.02 / ($period * 1e-12)}]
set densities {}
foreach tile $tiles {
  lassign [get_property [get_pins $tile/clk_core] activity] density duty source
  if {$source ne "vcd"} {
    puts "window_power: the clock of $tile has its activity from $source, not from the dump"
    exit 1
  }
  if {$density > $fastest} {
    puts [format "window_power: FAIL, the clock of %s toggles %.4g times a second, faster than clk_core" \
      $tile $density]
    exit 1
  }
  lappend densities $density
}
puts [format "window_power: tile clocks toggle %.3f times a nanosecond on average" \
  [expr {[tcl::mathop::+ {*}$densities] / [llength $densities] * 1e-9}]]

# standard cells: every group but the SRAM macros and pads
report_power -digits 6 > $reports/power_$window.rpt
with_output_to_variable power { report_power -format json -digits 6 }
set cells 0.0
foreach group {Sequential Combinational Clock} {
  set pattern [string map [list GROUP $group] {"GROUP": \{[^\}]*"total": ([-+.e0-9]+)}]
  if {![regexp $pattern $power -> watts]} {
    puts "window_power: no $group total in the power report"
    exit 1
  }
  set cells [expr {$cells + $watts}]
}
if {![regexp {"Macro": \{[^\}]*"total": ([-+.e0-9]+)} $power -> macro]} {
  puts "window_power: no Macro total in the power report"
  exit 1
}
puts [format "window_power: %s window, standard cells %.4f mW, SRAM macros %.4f mW (left out)" \
  $window [expr {$cells * 1e3}] [expr {$macro * 1e3}]]
puts [format "FIGURE window_power_mw %.4f" [expr {$cells * 1e3}]]

# Insertion delay and skew of clk_core over every register and SRAM clock pin of the cluster, at one corner

source [file join [file dirname [info script]] flat_design.tcl]

set corner [string tolower $::env(FLAT_CORNER)]
set insertion_limit $::env(FLAT_INSERTION_LIMIT_PS)
set skew_limit $::env(FLAT_SKEW_LIMIT_PS)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
if {!$clock_tree_built} {
  puts "clock_tree: the clocks must be propagated (FLAT_CLOCKS=propagated)"
  exit 1
}

# sinks
# Clock gates drive the tree and are no sinks. The SRAMs are added by name of their master, so that
# none is missed if its view has no register group.
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set memories 0
foreach memory [get_cells -quiet * -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -quiet [get_full_name $memory]/clk]
  if {$pin eq ""} {
    puts "clock_tree: SRAM [get_full_name $memory] has no pin clk"
    exit 1
  }
  dict set sinks [get_full_name $pin] $pin
  incr memories
}
set expected_memories 8
if {[info exists ::env(FLAT_SRAM_COUNT)]} {
  set expected_memories $::env(FLAT_SRAM_COUNT)
}
if {$memories != $expected_memories} {
  puts "clock_tree: expected $expected_memories SRAMs, found $memories"
  exit 1
}

# arrival of the rising source edge at each sink, midway between early and late as in sign-off
set arrivals {}
foreach {name pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] \
      || [string match *INF $early] || [string match *INF $late]} {
    puts "clock_tree: clk_core does not reach $name"
    exit 1
  }
  lappend arrivals [list [expr {($early + $late) / 2.0}] $name]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]

# spread by group: each tile, and the top's own sinks
set groups {}
foreach entry $arrivals {
  lassign $entry time name
  set group top
  regexp {^(u_tile\d+)/} $name -> group
  dict lappend groups $group $time
}
set report [open $reports/clock_$corner.rpt w]
puts $report [format "clk_core at %s, %d sinks, %d of them SRAM clock pins (ps)" [string toupper $corner] \
  [llength $arrivals] $memories]
puts $report [format "%-8s %7s %9s %9s %9s" group sinks earliest mean latest]
foreach group [lsort -dictionary [dict keys $groups]] {
  set times [dict get $groups $group]
  puts $report [format "%-8s %7d %9.1f %9.1f %9.1f" $group [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
puts $report [format "%-8s %7d %9.1f %9.1f %9.1f" cluster [llength $arrivals] $earliest $mean $latest]
puts $report "\nearliest sinks"
foreach entry [lrange $arrivals 0 9] {
  puts $report [format "%9.1f %s" {*}$entry]
}
puts $report "\nlatest sinks"
foreach entry [lreverse [lrange $arrivals end-9 end]] {
  puts $report [format "%9.1f %s" {*}$entry]
}
close $report

puts [format "clock_tree: %s, %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" [string toupper $corner] \
  [llength $arrivals] $earliest $earliest_pin $latest $latest_pin]
puts [format "FIGURE clock_insertion_%s_ps %.1f" $corner $latest]
puts [format "FIGURE clock_skew_%s_ps %.1f" $corner $skew]
puts [format "FIGURE clock_mean_%s_ps %.1f" $corner $mean]

set failed 0
if {$latest > $insertion_limit} {
  puts [format "clock_tree: FAIL, insertion %.1f ps is over %s ps" $latest $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "clock_tree: FAIL, skew %.1f ps is over %s ps" $skew $skew_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "clock_tree: PASS"

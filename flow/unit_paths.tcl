# Worst setup path between each pair of units of a placed level, with its logic depth and the period it
# needs, at SS with placement parasitics and ideal clocks

read_db $::env(IN_DB)
foreach lib $::env(UNIT_LIBS) {
  read_liberty $lib
}
read_sdc $::env(UNIT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [info script]] tile late_units.tcl]

# Cells between the launching register (or port) and the capturing pin, inverters and buffers included
proc logic_depth {path} {
  set cells {}
  foreach point [$path points] {
    set inst [get_full_name [$point pin]]
    if {[string first / $inst] < 0} continue
    set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
    if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
  }
  return [expr {max(0, [llength $cells] - 2)}]
}

set period [get_property [get_clocks clk_core] period]
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                -slack_max [expr {$period / 4}]] {
  set key "[unit_of [$path startpoint]] -> [unit_of [$path endpoint]]"
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $groups $key]} {
    # A path into a falling-edge register has half the period, so it needs twice what it takes.
    set edge [sta::time_sta_ui [$path target_clk_time]]
    set needs [expr {$edge > 0 ? ($edge - $slack) * $period / $edge : $period - $slack}]
    dict set groups $key [list 0 $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] \
      [logic_depth $path] $needs]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}

set out [open $::env(OUT_REPORT) w]
puts $out [format "clk_core period %.0f ps; endpoints with setup slack under %.0f ps" $period [expr {$period / 4}]]
puts $out [format "%-28s %9s %9s %7s %10s  %s" "from -> to" endpoints "worst ps" depth "needs ps" "worst path"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
  lassign $value endpoints worst start end depth needs
  puts $out [format "%-28s %9d %9.1f %7d %10.1f  %s -> %s" $key $endpoints $worst $depth $needs $start $end]
}
close $out

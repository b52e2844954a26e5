# Late paths summed by the first level of instance names, to show which units the RTL should change

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return ports }
  set first [lindex [split $name ./] 0]
  regsub {\[.*} $first {} first
  return $first
}

# one line for each pair of units, with the count of endpoints under slack_max (ps) and the worst path
proc report_late_units {count slack_max file} {
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                  -slack_max $slack_max] {
    set slack [sta::time_sta_ui [$path slack]]
    set key "[unit_of [$path startpoint]] -> [unit_of [$path endpoint]]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  }
  set out [open $file w]
  puts $out "endpoints with setup slack under $slack_max ps"
  puts $out [format "%-32s %9s %9s  %s" "from -> to" endpoints "worst ps" "worst path"]
  foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
    lassign $value endpoints worst start end
    puts $out [format "%-32s %9d %9.1f  %s -> %s" $key $endpoints $worst $start $end]
  }
  close $out
}

# Paths through the new logic of the changed layout, one corner a session as sign-off times them

foreach lib $::env(ECO_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(CLUSTER_OUT)/final/attn_cluster.odb
read_spef $::env(CLUSTER_OUT)/final/attn_cluster.spef
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

# Every flop input that the spare map connects, its data or scan input, is an endpoint.
set endpoints {}
set map [open $::env(ECO_SPARES)]
foreach line [split [read $map] \n] {
  set fields [split [regsub -all {\s+} [string trim [lindex [split $line #] 0]] " "] " "]
  if {[llength $fields] < 2} {
    continue
  }
  set cell [get_cells -quiet [lindex $fields 0]]
  if {$cell eq "" || ![string match SDF* [get_property $cell ref_name]]} {
    continue
  }
  foreach connection [lrange $fields 1 end] {
    set pin_name [lindex [split $connection =] 0]
    if {$pin_name in {D SI}} {
      lappend endpoints [get_pins -of_objects $cell -filter "name == $pin_name"]
    }
  }
}
close $map
if {[llength $endpoints] == 0} {
  error "the spare map connects no flop input"
}
foreach pin $endpoints {
  foreach check {slack_max slack_min} {
    if {![string is double -strict [get_property $pin $check]]} {
      error "[get_full_name $pin] has no $check: the endpoint is not timed"
    }
  }
}

# one line an endpoint first, then each worst path in full
set report $::env(ECO_REPORT)
report_checks -path_delay max -to $endpoints -endpoint_path_count 1 -group_path_count 100 -format end > $report
report_checks -path_delay min -to $endpoints -endpoint_path_count 1 -group_path_count 100 -format end >> $report
foreach pin $endpoints {
  report_checks -path_delay max -to $pin -format full_clock_expanded >> $report
  report_checks -path_delay min -to $pin -format full_clock_expanded >> $report
}
report_checks -path_delay max -from [get_ports {apb_pwdata[1]}] -format full_clock_expanded >> $report
report_checks -path_delay min -from [get_ports {apb_pwdata[1]}] -format full_clock_expanded >> $report

# every changed net, most added wire first: its driver, its worst slew and its load
set changed {}
set listing [open $::env(ECO_CHANGED)]
foreach line [split [read $listing] \n] {
  if {[llength $line] >= 3 && [string is double -strict [lindex $line 1]]} {
    lappend changed [list [lindex $line 0] [lindex $line 1]]
  }
}
close $listing
set nets_report [open $::env(ECO_NET_REPORT) w]
puts $nets_report [format "%-24s %9s %-36s %9s" net "added um" driver "slew ps"]
foreach entry [lsort -real -decreasing -index 1 $changed] {
  lassign $entry name added
  set net [get_nets $name]
  set drivers {}
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    lappend drivers "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend drivers "port [get_full_name $port]"
  }
  set slew 0
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $nets_report [format "%-24s %9.2f %-36s %9.1f" $name $added [join $drivers ", "] $slew]
}
close $nets_report
foreach entry [lsort -real -decreasing -index 1 $changed] {
  report_net -digits 2 [lindex $entry 0] >> $::env(ECO_NET_REPORT)
}

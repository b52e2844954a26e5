# Tile global route, timing repair on the routes, and the congestion report
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl

read_db $::env(IN_DB)
set corners $timing_corners
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
file mkdir $reports

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route"
report_corner_slack $corners

# timing repair on the routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
if {[info exists route_slew_margin]} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $route_slew_margin
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# antennas
# The kit's LEF has no antenna rules and the library no diode, so the check stands in for the repair.
set antennas [check_antennas]

# reports
estimate_parasitics -global_routing
puts "after repair"
report_clock_tree $corners
report_corner_slack $corners
report_cell_mix
report_wire_length -summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/grt_hold.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# The detailed route starts only from routes without overflow, which global_route holds to, and with
# setup nearly met.
set problems {}
if {$antennas > 0} { lappend problems "$antennas antenna violations" }
foreach corner $corners {
  if {[worst_slack -max -corner $corner] < $route_setup_limit} {
    lappend problems "setup at $corner misses by more than [expr {-$route_setup_limit}] ps"
  }
}
if {[llength $problems]} {
  foreach problem $problems { puts "global_route: $problem" }
  exit 1
}

# Tile detailed route, filler cells and supply connections
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl

read_db $::env(IN_DB)
set corners $timing_corners
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS)
file mkdir $reports

# detailed route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# filler cells
# Plain fillers only: decap cells placed beside finished wires can break their spacing.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# router check with the fill in place
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
set in [open $reports/route_drc_final.rpt]
set violations [regexp -all -line {^violation type:} [read $in]]
close $in

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# timing on extracted wires
# Extraction drops the router's patches from the database, so it runs after the database is written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
puts "after detailed route"
report_clock_tree $corners
report_corner_slack $corners
set hold_share [report_cell_mix]
report_wire_length -summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/route_hold.rpt

puts "router violations: $violations"
set problems {}
if {$violations > 0} { lappend problems "$violations router violations" }
if {$hold_share > $hold_area_limit} { lappend problems "hold buffers take $hold_share% of the cell area" }
if {[llength $problems]} {
  foreach problem $problems { puts "route: $problem" }
  exit 1
}

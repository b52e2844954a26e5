# attn_cluster detailed route, fill and supply connections

source [file join [file dirname [info script]] clock_figures.tcl]

define_corners slow fast
foreach lib $::env(CLUSTER_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLUSTER_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(CLUSTER_OUT)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(CLUSTER_SDC)
read_sdc -mode shift $::env(CLUSTER_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(CLUSTER_LIBS_SLOW)
define_scene shift_fast -mode shift -liberty $::env(CLUSTER_LIBS_FAST)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(CLUSTER_OUT)/reports

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/5_2_route_drc.rpt -verbose 1

# fill
# Plain filler cells only, since decap cells beside finished wires can break their spacing.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
if {[info exists ::env(CLUSTER_GRADE_SETTINGS)] && $::env(CLUSTER_GRADE_SETTINGS) ne ""} {
  source $::env(CLUSTER_GRADE_SETTINGS)
}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The router's report lists what was left at the end of the route.
set in [open $reports/5_2_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $in]]
close $in

write_db $::env(CLUSTER_OUT)/5_2_route.odb
write_def $::env(CLUSTER_OUT)/5_2_route.def

# timing on extracted wires
# Extraction drops the router's patches from the database, so it comes after the database is written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_clock_figures $reports/5_2_route_clock.rpt
report_worst_slack -max > $reports/5_2_route_slack.rpt
report_tns >> $reports/5_2_route_slack.rpt
report_worst_slack -min >> $reports/5_2_route_slack.rpt
report_design_area >> $reports/5_2_route_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_2_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_2_route_hold.rpt
puts "route: $violations router violations"

if {$violations > 0} {
  exit 1
}

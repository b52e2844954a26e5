# attn_cluster global route and timing repair on the routes

source [file join [file dirname [info script]] clock_figures.tcl]

define_corners slow fast
foreach lib $::env(CLUSTER_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLUSTER_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(CLUSTER_OUT)/4_cts.odb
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
set_dont_use $::env(DONT_USE)
set reports $::env(CLUSTER_OUT)/reports
file mkdir $reports

# global route
# The top routes on M2 to M7. M1 holds only the cells' pins and rails. Clock nets above the registers
# and gates, the trunk among them, keep to M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -guide_file $::env(CLUSTER_OUT)/5_1_grt.guide \
  -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# timing repair on the routes, in both modes, with the HB delay cells for hold as after the tree
global_route -start_incremental
repair_timing -setup
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 10
set_dont_use $::env(DONT_USE)
detailed_placement
global_route -end_incremental -guide_file $::env(CLUSTER_OUT)/5_1_grt.guide \
  -congestion_report_file $reports/5_1_grt_congestion.rpt

# antennas
# The kit's LEF has no antenna rules, so the check finds nothing to repair.
set antennas [check_antennas]

# reports
estimate_parasitics -global_routing
write_clock_figures $reports/5_1_grt_clock.rpt
report_worst_slack -max > $reports/5_1_grt_slack.rpt
report_tns >> $reports/5_1_grt_slack.rpt
report_worst_slack -min >> $reports/5_1_grt_slack.rpt
report_design_area >> $reports/5_1_grt_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_1_grt_hold.rpt

write_db $::env(CLUSTER_OUT)/5_1_grt.odb
write_def $::env(CLUSTER_OUT)/5_1_grt.def

if {$antennas > 0} {
  puts "global_route: $antennas antenna violations"
  exit 1
}

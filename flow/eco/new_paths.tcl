# Paths through the new logic of the changed layout, one corner a session as sign-off times them

foreach lib $::env(ECO_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(CLUSTER_OUT)/final/attn_cluster.odb
read_spef $::env(CLUSTER_OUT)/final/attn_cluster.spef
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

set report $::env(ECO_REPORT)
set flops [get_cells $::env(ECO_FLOPS)]
set read_data [get_pins -of_objects [get_cells {u_apb.apb_prdata[0]$_DFFE_PP_ u_apb.apb_prdata[1]$_DFFE_PP_}] -filter "direction == input && name == D"]
report_checks -path_delay max -to $flops -group_path_count 3 -format full_clock_expanded > $report
report_checks -path_delay max -through [get_pins spare_12_nand_0/Y] -format full_clock_expanded >> $report
report_checks -path_delay max -to $read_data -format full_clock_expanded >> $report
report_checks -path_delay min -to $flops -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -to $read_data -format full_clock_expanded >> $report

# attn_cluster hand-off files from the routed database: database, DEF, netlist, parasitics and constraints

set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
if {[info exists ::env(CLUSTER_GRADE_SETTINGS)] && $::env(CLUSTER_GRADE_SETTINGS) ne ""} {
  source $::env(CLUSTER_GRADE_SETTINGS)
}

define_corners slow fast
foreach lib $::env(CLUSTER_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLUSTER_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(CLUSTER_OUT)/5_2_route.odb
set final $::env(CLUSTER_OUT)/final
file mkdir $final

write_db $final/attn_cluster.odb
write_def $final/attn_cluster.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fill_cells] $final/attn_cluster.v

# spare cells
if {[info exists spare_share]} {
  source [file join [file dirname [info script]] .. spares.tcl]
  spares::write_list $final/attn_cluster_spares.txt
}

# The constraints as the routed top reads them, with port delays against the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/attn_cluster.spef
write_sdc $final/attn_cluster.sdc

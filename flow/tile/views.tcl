# Abstract views of the routed tile for the top: the LEF, or the Liberty of one corner
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_db $::env(IN_DB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_VIEW)
  exit
}

# Only this corner's cells are loaded, since a view written with several would take the slow corner's
# clock-to-output. The port drivers are left out, or every arc would carry the driver of clk_core.
source $flow_dir/libraries.tcl
file mkdir $::env(REPORTS)
set constraints $::env(REPORTS)/views_$corner.sdc
set in [open $::env(FLOW_SDC)]
set out [open $constraints w]
foreach line [split [read $in] \n] {
  if {![string match {set_driving_cell *} [string trim $line]]} { puts $out $line }
}
close $in
close $out

# The port budgets count from the built tree, so the SDC is read as after the tree.
set ::clock_tree_built 1
read_sdc $constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

write_timing_model -library_name attn_tile_$corner -cell_name attn_tile $::env(OUT_VIEW)

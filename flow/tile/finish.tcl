# Tile hand-off files from the routed database: database, DEF, netlist, parasitics and constraints
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_db $::env(IN_DB)
set final $::env(FINAL)
file mkdir $final

write_db $final/attn_tile.odb
write_def $final/attn_tile.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $final/attn_tile.v

# spare cells
if {[info exists spare_share]} {
  source $flow_dir/../spares.tcl
  spares::write_list $final/attn_tile_spares.txt
}

# parasitics and the constraints as the routed tile reads them
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/attn_tile.spef
write_sdc $final/attn_tile.sdc

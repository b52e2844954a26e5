# attn_cluster views for chip integration: the abstract, or the Liberty of one corner

read_db $::env(IN_DB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_VIEW)
  exit
}

# Liberty of one corner
# Only this corner's cells, the SRAMs' typical views and the tile's view of the corner are loaded, as
# for the tile. The port drivers are left out, or every arc would carry the driver of clk_core.
foreach lib $::env(CLUSTER_LIBS) {
  read_liberty $lib
}
set constraints $::env(LIB_SDC)
set in [open $::env(MODE_SDC)]
set out [open $constraints w]
foreach line [split [read $in] \n] {
  if {![string match {set_driving_cell *} [string trim $line]]} { puts $out $line }
}
close $in
close $out

read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
write_timing_model -library_name attn_cluster_$corner -cell_name attn_cluster $::env(OUT_VIEW).part

# The SRAMs have typical views only, so every arc through them is an estimate at this corner.
set in [open $::env(OUT_VIEW).part]
set out [open $::env(OUT_VIEW) w]
puts $out "/* Estimate: arcs through the SRAMs ([join $::env(SRAM_MACROS) {, }]) rest on their typical-only"
puts $out "   views, with the constraints' 10% derate, at every corner of this library. */"
fcopy $in $out
close $in
close $out
file delete $::env(OUT_VIEW).part

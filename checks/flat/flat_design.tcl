# The cluster read flat: both levels' netlists and parasitics at one corner, and the top's constraints

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes attn_cluster]} {
  puts "flat: the cluster does not link, since a cell is in no netlist or Liberty file read"
  exit 1
}

# parasitics, the tile's file once for each instance
read_spef $::env(FLAT_TOP_SPEF)
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set tile [get_cells -quiet u_tile$index]
  if {$tile eq "" || [get_property $tile ref_name] ne "attn_tile"} {
    puts "flat: no attn_tile instance u_tile$index"
    exit 1
  }
  lappend tiles u_tile$index
  read_spef -path u_tile$index $::env(FLAT_TILE_SPEF)
}

# constraints
# Before the clock tree exists the clocks stay ideal, since an unbuffered clock net says nothing about
# the data paths.
set clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
puts [format "flat: clk_core period %.0f ps" [get_property [get_clocks clk_core] period]]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# A driver that is timed and has loads must carry parasitics. Unloaded outputs and constant nets, such
# as tie cells and the tied scan outputs, are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "flat: report_parasitic_annotation gave no count"
  exit 1
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    puts "flat: unannotated driver $name is not in the design"
    exit 1
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  set arrival [get_property $driver arrival_max_rise]
  if {[llength $loads] && ![string match *INF $arrival]} {
    lappend bare $name
  }
}
puts "flat: $unannotated drivers without parasitics, [llength $bare] of them timed with loads"
if {[llength $bare]} {
  foreach name [lrange $bare 0 19] {
    puts "flat: no parasitics on the net of $name"
  }
  exit 1
}

if {[info exists ::env(FLAT_NOTE)] && $::env(FLAT_NOTE) ne ""} {
  puts "NOTE $::env(FLAT_NOTE)"
}

# attn_cluster placement of the top's own cells

# speed grade
if {[info exists ::env(CLUSTER_GRADE_SETTINGS)] && $::env(CLUSTER_GRADE_SETTINGS) ne ""} {
  source $::env(CLUSTER_GRADE_SETTINGS)
}

read_db $::env(CLUSTER_OUT)/2_pdn.odb
foreach lib $::env(CLUSTER_LIBS_SLOW) {
  read_liberty $lib
}
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]

# tile links
# Nets from one tile straight to the next carry no top-level cell, so their drive and hold are fixed
# inside the tiles. Repair must leave them alone.
set links {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between_tiles 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne "attn_tile"} {
      set between_tiles 0
      break
    }
  }
  if {$between_tiles} {
    lappend links [$net getName]
  }
}
set_dont_touch [get_nets $links]
puts "place: [llength $links] nets between tiles left as plain wires"

# spare cells
if {[info exists spare_share]} {
  source [file join [file dirname [info script]] .. spares.tcl]
  spares::insert $spare_share $spare_west_of
}

# scan chains
# A first placement gives the flops the places by which the chains are ordered.
source [file join [file dirname [info script]] scan.tcl]
global_placement -density 0.6
scan::stitch_chains

# global placement
global_placement -incremental -timing_driven -density 0.6

# port buffers and electrical repair
# scan_en and test_mode are held by case analysis in this mode, which would keep their ports from a
# buffer and scan_en from its buffer tree. They are freed for the repair and held again for timing.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
set reports $::env(CLUSTER_OUT)/reports
file mkdir $reports
report_worst_slack -max > $reports/3_place_slack.rpt
report_wns >> $reports/3_place_slack.rpt
report_tns >> $reports/3_place_slack.rpt
report_worst_slack -min >> $reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area >> $reports/3_place_slack.rpt

# Utilization of the column: cells over the free rows west of the tiles.
set column_edge [[[$block findInst u_tile0] getBBox] xMin]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $column_edge} {
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  if {[[$inst getBBox] xMax] <= $column_edge} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set report [open $reports/3_place_slack.rpt a]
puts $report [format "cells %d, column utilization %.1f%% (%.1f of %.1f um2)" $cell_count \
  [expr {100.0 * $cell_area / $row_area}] [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}]]
close $report

write_db $::env(CLUSTER_OUT)/3_place.odb
write_def $::env(CLUSTER_OUT)/3_place.def

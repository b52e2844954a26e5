# Tile placement: scan chains, timing-driven global placement, repair and legal placement
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

read_db $::env(IN_DB)
source $flow_dir/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
file mkdir $reports

# spare cells
if {[info exists spare_share]} {
  source $flow_dir/../spares.tcl
  spares::insert $spare_share
}

# scan chains
# A quick placement gives the flops their places, by which the chains are ordered.
global_placement -skip_io -density $place_density
scan::stitch_chains
global_connect

# port buffers
# Each port that switches meets one buffer, so the top sees a single cell at every pin. buffer_ports
# leaves out scan_en, which this mode holds constant, so its buffer is put in by name.
buffer_ports -inputs -outputs
insert_buffer -net [get_name [get_nets -of_objects [get_ports scan_en]]] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_port -net_name scan_en_buffered

# global placement
global_placement -incremental -timing_driven -density $place_density

# electrical repair
# -case_ports lets scan_en, which the functional mode holds at 0, get its buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# timing repair
# The late paths ahead of repair go to their own report, since they show what the RTL should change.
source $flow_dir/late_units.tcl
estimate_parasitics -placement
report_late_units 5000 0 $reports/place_units_before_repair.rpt
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}

detailed_placement
check_placement -verbose

# constraints and supplies
estimate_parasitics -placement
set problems {}
with_output_to_variable text { check_setup -verbose }
if {[string trim $text] ne ""} {
  puts $text
  lappend problems "check_setup is not clean"
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro [$inst getName] is not fixed inside the core"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply net $net: $message"
  }
}

# timing at SS with placement parasitics
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/place_endpoints.rpt
report_design_area
report_late_units 5000 50 $reports/place_units.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [list $tap_cell] $::env(OUT_NETLIST)

if {[llength $problems]} {
  foreach problem $problems { puts "place: $problem" }
  exit 1
}

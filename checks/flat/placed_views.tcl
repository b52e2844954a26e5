# Netlist and placement-estimated SPEF of one placed level, for flat runs before the layout is routed

read_db $::env(FLAT_DB)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Taps and fill have no function and no timing, so they stay out of the netlist.
set skipped {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend skipped [$master getName]
    }
  }
}

file mkdir [file dirname $::env(FLAT_NETLIST)]
write_verilog -remove_cells $skipped $::env(FLAT_NETLIST)
file delete -force $::env(FLAT_SPEF)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
if {![file exists $::env(FLAT_SPEF)] || [file size $::env(FLAT_SPEF)] == 0} {
  puts "placed_views: no SPEF written to $::env(FLAT_SPEF)"
  exit 1
}

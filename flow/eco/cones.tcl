# Fan-in cones of the new and rewired registers in the synthesized revision, which the spare map
# rebuilds from the spares' gate types

foreach lib $::env(ECO_CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design attn_cluster

set report [open $::env(ECO_REPORT) w]
foreach name $::env(ECO_REGISTERS) {
  set data [get_pins -of_objects [get_cells $name] -filter "direction == input && name == D"]
  set gates {}
  set starts {}
  foreach cell [get_fanin -to $data -flat -only_cells] {
    set master [get_property $cell ref_name]
    if {[get_full_name $cell] eq ""} {
      continue
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lappend starts [get_full_name $cell]
    } else {
      lappend gates "[get_full_name $cell] $master"
    }
  }
  puts $report "$name: [llength $gates] gates from [llength $starts] registers"
  foreach gate [lsort $gates] {
    puts $report "  $gate"
  }
  foreach start [lsort $starts] {
    puts $report "  from $start"
  }
}
close $report

# Worst slack of the paths around each SRAM of a routed top, at one corner with its extracted
# parasitics and propagated clocks: reads from the macro, the half-cycle writes into it, and the clock
# gate's enable where the level has one

define_corners $::env(PATH_CORNER)
foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list {} {} {}]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path startpoint]] \
    [get_full_name [$path endpoint]]]
}

set report [open $::env(OUT_REPORT) w]
puts $report [format "%-28s %-18s %9s  %s" sram path "slack ps" "from -> to"]
set count 0
foreach cell [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  set sram [get_full_name $cell]
  set inputs [get_pins -quiet "$sram/*" -filter "direction == input && name != clk"]
  set outputs [get_pins -quiet "$sram/rd_out*"]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "sram_paths: $sram has no data pins"
  }
  set rows [list \
    [list "read setup" [worst max -through $outputs]] \
    [list "read hold" [worst min -through $outputs]] \
    [list "write setup" [worst max -to $inputs]] \
    [list "write hold" [worst min -to $inputs]]]
  set gate [get_cells -quiet "[string map {.u_macro {}} $sram].u_clock_gate.u_icg"]
  if {[llength $gate]} {
    lappend rows [list "enable setup" [worst max -to [get_pins "[get_full_name $gate]/ENA"]]]
    lappend rows [list "enable hold" [worst min -to [get_pins "[get_full_name $gate]/ENA"]]]
  }
  foreach row $rows {
    lassign $row label found
    lassign $found slack from to
    if {$slack eq {}} {
      error "sram_paths: no $label path at $sram"
    }
    puts $report [format "%-28s %-18s %9s  %s -> %s" [string map {.u_macro {}} $sram] $label $slack $from $to]
  }
  incr count
}
close $report
if {$count == 0} {
  error "sram_paths: no SRAM in the design"
}

# Tile clock tree, timing repair against the tree, and legal placement
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl

read_db $::env(IN_DB)
set corners $timing_corners
source $flow_dir/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
file mkdir $reports

# clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree's long wires go on M5 at 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# tree
# The leaf clock gates from synthesis (the accumulator's 64 word gates among them) stay as they are,
# and the builder balances their branches against the free registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr root_only
report_cts -out_file $reports/cts.rpt

# The builder's root buffer drives a single buffer, which only repeats it. That buffer is taken out and
# its loads hang on the root's net, which takes one stage off the way to every register alike.
proc clock_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc remove_root_repeaters {port} {
  set removed {}
  set port_loads [clock_input_loads [[[ord::get_db_block] findBTerm $port] getNet]]
  if {[llength $port_loads] != 1} { return $removed }
  set root_net [clock_output_net [[lindex $port_loads 0] getInst]]
  while {1} {
    set loads [clock_input_loads $root_net]
    if {[llength $loads] != 1} { break }
    set repeater [[lindex $loads 0] getInst]
    if {![string match BUF* [[$repeater getMaster] getName]]} { break }
    set out [clock_output_net $repeater]
    foreach iterm [clock_input_loads $out] {
      $iterm disconnect
      $iterm connect $root_net
    }
    lappend removed [$repeater getName]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out
  }
  return $removed
}
puts "clock buffers removed below the root: [remove_root_repeaters clk_core]"

# Clock buffers under the supply straps (where a grade's settings ask for it)
# A clock buffer switches every cycle, and the static drop of a tile peaks where one draws its current
# along the thin M1 and M2 rails to a strap about 1.5 um away. Each buffer of the tree is moved so that
# its centre lies between the VDD and VSS straps nearest to it, where its rails meet the straps' vias,
# and the placement is legalized again before timing repair.
proc strap_pair_centres {layer_name} {
  set block [ord::get_db_block]
  set centres {}
  foreach net_name {VDD VSS} {
    set xs {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend xs [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      }
    }
    dict set centres $net_name [lsort -integer -unique $xs]
  }
  set pairs {}
  foreach x [dict get $centres VDD] {
    set best {}
    foreach y [dict get $centres VSS] {
      if {$best eq {} || abs($y - $x) < abs($best - $x)} { set best $y }
    }
    lappend pairs [expr {($x + $best) / 2}]
  }
  return [lsort -integer $pairs]
}
proc place_clock_buffers_under_straps {layer_name} {
  set block [ord::get_db_block]
  set pairs [strap_pair_centres $layer_name]
  if {![llength $pairs]} { error "no $layer_name straps to place clock buffers under" }
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  set core [$block getCoreArea]
  set moved 0
  set shift 0
  foreach inst [$block getInsts] {
    set out [clock_output_net $inst]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} { continue }
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set centre [expr {$x + $width / 2}]
    set best [lindex $pairs 0]
    foreach pair $pairs {
      if {abs($pair - $centre) < abs($best - $centre)} { set best $pair }
    }
    set new_x [expr {$row_x + round(double($best - $width / 2 - $row_x) / $site_width) * $site_width}]
    set new_x [expr {max([$core xMin], min($new_x, [$core xMax] - $width))}]
    if {$new_x != $x} {
      incr shift [expr {abs($new_x - $x)}]
      $inst setLocation $new_x $y
      incr moved
    }
  }
  puts [format "clock buffers moved under the straps: %d, %.1f um in all" $moved \
    [expr {double($shift) / [$block getDbUnitsPerMicron]}]]
  detailed_placement
}
if {[info exists clock_buffers_under_straps] && $clock_buffers_under_straps} {
  place_clock_buffers_under_straps $strap_layer
}

# port budgets after the tree
# The SDC counts the port budgets from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
puts "after the tree"
report_clock_tree $corners
report_corner_slack $corners

# timing repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
puts "after repair"
report_clock_tree $corners
report_corner_slack $corners
report_cell_mix
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.rpt
set problems [check_scan_enable_tree 32]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

if {[llength $problems]} {
  foreach problem $problems { puts "cts: $problem" }
  exit 1
}

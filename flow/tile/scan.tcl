# Scan insertion on the database. Flops are swapped after the floorplan and stitched after a first global
# placement. SDFHx1 has only QN, so each stage of a chain inverts the shifted data.

namespace eval scan {}

# scan twin of a flop master, or "" for cells that are not swapped
proc scan::twin {master_name} {
  if {[string match DFFHQN* $master_name]} { return $::scan_flop }
  if {[string match DFFLQN* $master_name]} { return $::scan_flop_falling }
  return ""
}

proc scan::excluded {inst_name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $inst_name]} { return 1 }
  }
  return 0
}

proc scan::enable_net {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} { error "scan: the design has no scan_en port" }
  return [$port getNet]
}

# Swap every plain flop for its scan twin and hold SE of flops and clock gates on scan_en.
proc scan::swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan::enable_net $block]
  set swapped 0

  foreach inst [$block getInsts] {
    set twin [scan::twin [[$inst getMaster] getName]]
    if {$twin eq "" || [scan::excluded [$inst getName]]} continue
    set master [$db findMaster $twin]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }

  # Inferred clock gates come with SE tied low, while those of the RTL already read scan_en.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set tied [$test getNet]
    if {$tied ne $enable} {
      $test disconnect
      $test connect $enable
      if {$tied ne "NULL"} { scan::prune $tied }
      incr gates
    }
  }

  puts "scan: $swapped flops swapped, $gates clock gates joined to scan_en"
}

# Remove the constant or buffer cells that drove a net which lost its last load.
proc scan::prune {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else return
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs { scan::prune $input }
}

# The net on a pin or port, made if the netlist left it open
proc scan::net_of {object block name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $object connect $net
  }
  return $net
}

proc scan::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch one chain for each scan_in port. Flops are cut into horizontal bands of equal count, one for each
# chain from north to south. A chain runs east through the upper half of its band and back west through the
# lower half, so that it starts and ends near the scan ports on the west edge.
proc scan::stitch_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $::scan_flop && $master ne $::scan_flop_falling} continue
    lappend flops [list {*}[scan::centre $inst] $inst]
  }
  set inputs [lsort -dictionary [lmap port [$block getBTerms] {
    if {[string match {scan_in*} [$port getName]]} { $port getName } else continue
  }]]
  set chains [llength $inputs]
  if {$chains == 0} { error "scan: the design has no scan_in ports" }

  set flops [lsort -integer -decreasing -index 1 $flops]
  set count [llength $flops]
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 0 [lrange $band $half end]]]

    set scan_in [lindex $inputs $chain]
    set scan_out [string map {scan_in scan_out} $scan_in]
    # New objects are named by chain number, since a bracket in an instance name reads as a bus bit in
    # the DEF, and the extracted parasitics then miss its pins.
    set net [scan::net_of [$block findBTerm $scan_in] $block scan_in_chain_$chain]
    set stage 0
    foreach item $order {
      set flop [lindex $item 2]
      [$flop findITerm SI] connect $net
      set net [scan::net_of [$flop findITerm QN] $block scan_chain_${chain}_[incr stage]]
    }

    # A buffer keeps the output port's load off the last flop's functional net.
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} { scan::prune $old }
    set out_net [odb::dbNet_create $block scan_out_chain_$chain]
    $port connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
    puts "scan: chain $chain from $scan_in to $scan_out, [llength $order] flops"
  }
}

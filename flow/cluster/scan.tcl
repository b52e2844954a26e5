# attn_cluster scan: flops swapped after the floorplan, chains stitched after a first placement

namespace eval scan {
  variable rising_flop SDFHx1_ASAP7_75t_R
  variable falling_flop SDFLx1_ASAP7_75t_R

  # The reset synchronizers stay plain, so shifting never toggles a reset.
  variable plain {u_core_reset_sync.* u_apb_reset_sync.*}

  # Top chains by clock. clk_core has two, cut into a north and a south half of the column.
  variable chains {clk_core {32 33} pclk {34}}

  # Latch, transparent while the clock is low, in front of a chain that starts on a falling edge.
  variable lockup_latch DLLx1_ASAP7_75t_R
  variable tile_chains 4
}

proc scan::is_plain {name} {
  foreach pattern $scan::plain {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan::net_of {object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $object connect $net
  }
  return $net
}

# Drops a net that lost its last load, with the tie cell that drove it.
proc scan::prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne {} && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
}

proc scan::swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set rising [$db findMaster $scan::rising_flop]
  set falling [$db findMaster $scan::falling_flop]

  set counts {rising 0 falling 0 plain 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    switch -glob -- [[$inst getMaster] getName] {
      DFFHQN* { set edge rising; set twin $rising }
      DFFLQN* { set edge falling; set twin $falling }
      default { continue }
    }
    if {[scan::is_plain $name]} {
      dict incr counts plain
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    dict incr counts $edge
  }

  # Gates from synthesis come with their test enable tied low. The root gates of the RTL already
  # read scan_en.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    if {$old ne $enable} {
      $pin disconnect
      $pin connect $enable
      if {$old ne "NULL"} {
        scan::prune $old
      }
      incr gates
    }
  }

  puts "scan: [dict get $counts rising] rising and [dict get $counts falling] falling flops swapped,\
    [dict get $counts plain] left plain, $gates clock gates joined to scan_en"
}

# The clock port that reaches a flop, through clock gates, buffers and inverters.
proc scan::clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      switch -glob -- [[$driver getMaster] getName] {
        ICG* { set next [[$driver findITerm CLK] getNet] }
        BUF* - INV* { set next [[$driver findITerm A] getNet] }
        default { error "scan: clock of [$inst getName] comes from [$driver getName]" }
      }
    }
    set net $next
  }
  error "scan: no clock port reaches [$inst getName]"
}

proc scan::centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Units in nearest-neighbour order from a starting point.
proc scan::walk {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

# Every scan flop joins one chain of its own clock. Falling-edge flops lead their chain, so that each
# bit moves by one place in a period. The first stage of a synchronizer is always followed by its
# second stage, so no chain ends on it and the stage still feeds exactly one flop.
proc scan::stitch_chains {} {
  set block [ord::get_db_block]

  set flops [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $scan::rising_flop || $master eq $scan::falling_flop} {
      dict set flops [$inst getName] $inst
    }
  }

  set units [dict create]
  set seconds {}
  dict for {name inst} $flops {
    if {[regexp {^(.*_sync\.stage)1(.*)$} $name -> head tail]} {
      set second "${head}2$tail"
      if {![dict exists $flops $second]} {
        error "scan: $name has no second stage $second"
      }
      lappend seconds $second
      set members [list $inst [dict get $flops $second]]
    } else {
      set members [list $inst]
    }
    set clock [scan::clock_of $inst]
    set edge [expr {[[$inst getMaster] getName] eq $scan::falling_flop ? "falling" : "rising"}]
    dict lappend units $clock [list {*}[scan::centre $inst] $edge $members]
  }
  foreach name $seconds {
    dict for {clock list} $units {
      dict set units $clock [lsearch -all -inline -not -exact -index {3 0} $list [dict get $flops $name]]
    }
  }

  set lengths {}
  dict for {clock list} $units {
    if {![dict exists $scan::chains $clock]} {
      error "scan: flops on $clock have no chain"
    }
    set indices [dict get $scan::chains $clock]
    set count [llength $indices]

    # North to south, in bands of about equal count.
    set list [lsort -integer -decreasing -index 1 $list]
    set total 0
    foreach unit $list {
      incr total [llength [lindex $unit 3]]
    }
    set bands {}
    set band {}
    set filled 0
    foreach unit $list {
      lappend band $unit
      incr filled [llength [lindex $unit 3]]
      if {$filled >= $total * ([llength $bands] + 1) / $count && [llength $bands] < $count - 1} {
        lappend bands $band
        set band {}
      }
    }
    lappend bands $band

    foreach index $indices band $bands {
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      lassign [scan::centre $scan_in] x y
      set order [scan::walk [lsearch -all -inline -exact -index 2 $band falling] $x $y]
      if {[llength $order]} {
        lassign [lindex $order end] x y
      }
      lappend order {*}[scan::walk [lsearch -all -inline -exact -index 2 $band rising] $x $y]

      set net [scan::net_of $scan_in "scan_in_$index"]

      # Shift gives scan_in half the period, so new data can arrive just as the first falling edge
      # samples it. The lockup latch takes the bit at the rising edge, when it closes, and holds it
      # for the falling edge.
      set first [lindex $order 0 3 0]
      if {[[$first getMaster] getName] eq $scan::falling_flop} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan::lockup_latch] "scan_lockup_$index"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$first findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${index}_out"]
        [$latch findITerm Q] connect $net
        lassign [scan::centre $first] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
      }
      set length 0
      foreach unit $order {
        foreach flop [lindex $unit 3] {
          [$flop findITerm SI] connect $net
          set net [scan::net_of [$flop findITerm QN] "[$flop getName]_scan"]
          incr length
        }
      }
      set old [$scan_out getNet]
      if {$old ne "NULL"} {
        $scan_out disconnect
        scan::prune $old
      }
      $scan_out connect $net
      lappend lengths "$index:$length"
    }
  }

  # Each tile's chains leave at its own scan_out pins, which the RTL leaves open, to the top ports of
  # the same numbers. Their inputs already arrive from the ports by wire.
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "attn_tile"} {
      continue
    }
    regexp {(\d+)$} [$tile getName] -> number
    for {set chain 0} {$chain < $scan::tile_chains} {incr chain} {
      set index [expr {$scan::tile_chains * $number + $chain}]
      set in_net [[$tile findITerm "scan_in\[$chain\]"] getNet]
      if {$in_net eq "NULL" || [$in_net getBTerms] ne [list [$block findBTerm "scan_in\[$index\]"]]} {
        error "scan: [$tile getName]/scan_in\[$chain\] is not wired to scan_in\[$index\]"
      }
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set old [$scan_out getNet]
      if {$old ne "NULL"} {
        $scan_out disconnect
        scan::prune $old
      }
      set net [odb::dbNet_create $block "scan_out_$index"]
      $scan_out connect $net
      [$tile findITerm "scan_out\[$chain\]"] connect $net
    }
  }

  puts "scan: top chains (index:flops) [join $lengths {, }], tile chains routed to their ports"
}

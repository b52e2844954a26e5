# Spare cells for metal-only changes, shared by the tile and the top

namespace eval spares {
  # One group holds what a typical fix needs: a register stage, gating (NAND2, NOR2), an inverter, a
  # buffer for a longer wire, a 2:1 mux (AOI22 with the inverter) and a compare (XOR2). All are RVT,
  # because an unused spare leaks for the life of the part.
  variable group {
    flop SDFHx1_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
    nand_0 NAND2x1_ASAP7_75t_R
    nand_1 NAND2x1_ASAP7_75t_R
    nor_0 NOR2x1_ASAP7_75t_R
    nor_1 NOR2x1_ASAP7_75t_R
    inv INVx2_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    aoi AOI22x1_ASAP7_75t_R
    xor XOR2x1_ASAP7_75t_R
  }
  variable clock_port clk_core
  variable enable_port scan_en
  variable sample_pitch 2.16
}

proc spares::microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# standard-cell area in um2, without taps, endcaps and fillers
proc spares::cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc spares::group_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach {kind cell} $spares::group {
    set master [$db findMaster $cell]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Rows inside the area, by row index counted from the lowest, and the spans already taken in them
proc spares::read_rows {block box} {
  variable rows [dict create]
  variable taken [dict create]
  variable row_height
  variable row_base
  lassign $box x_min y_min x_max y_max
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x_min || [$row_box xMax] > $x_max || [$row_box yMin] < $y_min || [$row_box yMax] > $y_max} {
      continue
    }
    set index [expr {([$row_box yMin] - $row_base) / $row_height}]
    dict lappend rows $index [list [$row_box xMin] [$row_box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    for {set y [$inst_box yMin]} {$y < [$inst_box yMax]} {incr y $row_height} {
      dict lappend taken [expr {($y - $row_base) / $row_height}] [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
}

proc spares::distance {a b} {
  expr {([lindex $a 0] - [lindex $b 0]) ** 2 + ([lindex $a 1] - [lindex $b 1]) ** 2}
}

proc spares::on_rows {x y} {
  variable rows
  set index [expr {int(floor(double($y - $spares::row_base) / $spares::row_height))}]
  if {![dict exists $rows $index]} {
    return 0
  }
  foreach span [dict get $rows $index] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Group points: the grid over the area whose count comes nearest the wanted one, with cells close to
# square. Where macros cut the rows and the grid misses some, the wanted number of points is spread
# over samples of the rows instead, seeded one by one at the sample farthest from those chosen and then
# moved by Lloyd's relaxation, so that every strip between the macros gets its share.
proc spares::points {box wanted} {
  variable grid
  lassign $box x_min y_min x_max y_max
  set width [expr {double($x_max - $x_min)}]
  set height [expr {double($y_max - $y_min)}]
  set best {}
  for {set columns 1} {$columns <= $wanted} {incr columns} {
    set square [expr {max(1, round($columns * $height / $width))}]
    foreach lines [list [expr {$square - 1}] $square [expr {$square + 1}]] {
      if {$lines < 1} {
        continue
      }
      set aspect [expr {($width / $columns) / ($height / $lines)}]
      set aspect [expr {max($aspect, 1.0 / $aspect)}]
      # nearest count first, then at least the wanted count, then the squarer cells
      set miss [expr {abs($columns * $lines - $wanted) * 2 + ($columns * $lines < $wanted)}]
      if {$best eq {} || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && $aspect < [lindex $best 1])} {
        set best [list $miss $aspect $columns $lines]
      }
    }
  }
  lassign $best - - columns lines

  set points {}
  set missed 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_min + ($column + 0.5) * $width / $columns}]
      set y [expr {$y_min + ($line + 0.5) * $height / $lines}]
      lappend points [list $x $y]
      if {![on_rows $x $y]} {
        incr missed
      }
    }
  }
  if {$missed == 0} {
    set grid "grid of $columns x $lines"
    return $points
  }
  set grid "spread over the rows"

  set pitch [expr {round($spares::sample_pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set samples {}
  for {set y [expr {$y_min + $pitch / 2}]} {$y < $y_max} {incr y $pitch} {
    for {set x [expr {$x_min + $pitch / 2}]} {$x < $x_max} {incr x $pitch} {
      if {[on_rows $x $y]} {
        lappend samples [list $x $y]
      }
    }
  }
  set centre [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
  set distances [lmap sample $samples {distance $sample $centre}]
  set seed [lindex $samples [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
  set points [list $seed]
  set distances [lmap sample $samples {distance $sample $seed}]
  while {[llength $points] < $wanted} {
    set seed [lindex $samples [lsearch -exact $distances [tcl::mathfunc::max {*}$distances]]]
    lappend points $seed
    set distances [lmap sample $samples old $distances {expr {min($old, [distance $sample $seed])}}]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat [llength $points] {0.0 0.0 0}]
    foreach sample $samples {
      set distances [lmap point $points {distance $sample $point}]
      set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      lassign [lindex $sums $nearest] sum_x sum_y count
      lset sums $nearest [list [expr {$sum_x + [lindex $sample 0]}] [expr {$sum_y + [lindex $sample 1]}] [incr count]]
    }
    set points [lmap point $points sum $sums {
      lassign $sum sum_x sum_y count
      expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $point}
    }]
  }
  return $points
}

# Puts a cell on the free sites nearest a point and fixes it there.
proc spares::place_near {inst x y} {
  variable rows
  variable taken
  set width [[$inst getMaster] getWidth]
  set target [expr {int(floor(double($y - $spares::row_base) / $spares::row_height))}]
  set best {}
  for {set offset 0} {$offset < 40} {incr offset} {
    foreach index [lsort -unique [list [expr {$target - $offset}] [expr {$target + $offset}]]] {
      if {![dict exists $rows $index]} {
        continue
      }
      set row_y [expr {$spares::row_base + $index * $spares::row_height}]
      set dy [expr {abs($row_y + $spares::row_height / 2 - $y)}]
      set spans [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
      foreach row [dict get $rows $index] {
        lassign $row row_min row_max orient site
        # free intervals of the row
        set start $row_min
        foreach span [concat $spans [list [list $row_max $row_max]]] {
          lassign $span left right
          set end [expr {min($left, $row_max)}]
          set low [expr {$row_min + ($start - $row_min + $site - 1) / $site * $site}]
          set high [expr {$row_min + ($end - $width - $row_min) / $site * $site}]
          if {$high >= $low} {
            set wanted [expr {$row_min + round(double($x - $width / 2 - $row_min) / $site) * $site}]
            set left_x [expr {min(max($wanted, $low), $high)}]
            set cost [expr {abs($left_x + $width / 2 - $x) + $dy}]
            if {$best eq {} || $cost < [lindex $best 0]} {
              set best [list $cost $left_x $row_y $orient $index]
            }
          }
          set start [expr {max($start, $right)}]
        }
      }
    }
    if {$best ne {} && [lindex $best 0] < $offset * $spares::row_height} {
      break
    }
  }
  if {$best eq {}} {
    error "spares: no free sites near [microns $x] [microns $y] um for [$inst getName]"
  }
  lassign $best - left_x row_y orient index
  $inst setOrient $orient
  $inst setLocation $left_x $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $index [list $left_x [expr {$left_x + $width}]]
}

# Inserts spare groups of about the given share of the standard-cell area, evenly over the core, or
# over the part of it west of the westmost instance of west_of. Gates have their inputs on the group's
# tie cell and are kept from optimization. The flop has D tied, SE on the scan enable and CLK on the
# registers' clock net, and stays free, so the chains and the tree take it in.
proc spares::insert {share {west_of {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  if {$west_of ne {}} {
    set edges [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $west_of} { [$inst getBBox] xMin } else continue
    }]
    if {![llength $edges]} {
      error "spares: no instance of $west_of"
    }
    lset box 2 [tcl::mathfunc::min {*}$edges]
  }

  set cell_area [cell_area $block]
  set group_area [group_area]
  set wanted [expr {max(1, round($share * $cell_area / $group_area))}]
  read_rows $block $box
  set points [points $box $wanted]
  set groups [llength $points]

  set clock [[$block findBTerm $spares::clock_port] getNet]
  set enable [[$block findBTerm $spares::enable_port] getNet]
  set number 0
  foreach point $points {
    set prefix spare_${number}
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach {kind cell} $spares::group {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        if {$kind eq "flop"} {
          switch -- $pin {
            CLK { $iterm connect $clock }
            SE { $iterm connect $enable }
            D { $iterm connect $low }
          }
        } elseif {[$mterm getSigType] eq "SIGNAL" && ([$mterm getIoType] eq "INPUT" || $kind eq "tie")} {
          $iterm connect $low
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      place_near $inst {*}$point
    }
    $low setDoNotTouch 1
    incr number
  }
  odb::dbIntProperty_create $block spare_groups $groups
  global_connect

  set added [expr {$groups * $group_area}]
  puts [format "spares: %d groups (%s) of %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $groups $spares::grid [expr {[llength $spares::group] / 2}] $added [expr {100.0 * $added / $cell_area}] $cell_area]
}

# Instances reached from a net through buffers, inverters and lockup latches, at scan inputs
proc spares::scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# chain and stage of every flop on a chain from a scan_in port
proc spares::chain_stages {block} {
  set stages [dict create]
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[?(\d+)\]?$} [$port getName] -> chain] || [$port getNet] eq "NULL"} {
      continue
    }
    set net [$port getNet]
    set stage 0
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      set flop [lindex $loads 0]
      if {[dict exists $stages $flop]} {
        break
      }
      dict set stages $flop [list $chain [incr stage]]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  return $stages
}

# Cells between a clock pin and the clock port, or -1 if the port is not reached
proc spares::clock_depth {iterm} {
  set net [$iterm getNet]
  set depth 0
  while {$net ne "NULL" && $depth < 64} {
    foreach port [$net getBTerms] {
      return [expr {[$port getName] eq $spares::clock_port ? $depth : -1}]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
          ICG* { set next [[$inst findITerm CLK] getNet] }
          BUF* - INV* { set next [[$inst findITerm A] getNet] }
        }
      }
    }
    set net $next
    incr depth
  }
  return -1
}

# Writes the list of spares and checks that every group is whole: gates tied and kept, the flop on a
# chain and below the clock tree.
proc spares::write_list {path} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block spare_groups]
  if {$property eq "NULL"} {
    error "spares: the database records no spare groups"
  }
  set groups [$property getValue]
  set stages [chain_stages $block]
  set problems {}
  set lines {}
  set area 0.0
  set count 0
  set chains [dict create]
  for {set number 0} {$number < $groups} {incr number} {
    foreach {kind cell} $spares::group {
      set name spare_${number}_$kind
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "$name is missing"
        continue
      }
      set master [$inst getMaster]
      set box [$inst getBBox]
      lappend lines [format "%s %s %.3f %.3f" $name [$master getName] [microns [$box xMin]] [microns [$box yMin]]]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr count
      if {![$inst isPlaced]} {
        lappend problems "$name is not placed"
      }
      if {$kind eq "flop"} {
        if {![dict exists $stages $inst]} {
          lappend problems "$name is on no scan chain"
        } else {
          dict lappend chains [lindex [dict get $stages $inst] 0] [lindex [dict get $stages $inst] 1]
        }
        if {[clock_depth [$inst findITerm CLK]] < 1} {
          lappend problems "$name is not clocked through the tree"
        }
        continue
      }
      if {![$inst isDoNotTouch] || ![$inst isFixed]} {
        lappend problems "$name is not kept in place"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne [$block findNet spare_${number}_low]} {
          lappend problems "$name/[[$iterm getMTerm] getName] is not on the tie net"
        }
      }
    }
  }

  set file [open $path w]
  puts $file "instance cell x_um y_um"
  puts $file [join $lines \n]
  close $file

  set cell_area [cell_area $block]
  puts [format "spares: %d cells in %d groups, %.1f um2, %.2f%% of %.1f um2 of standard cells, listed in %s" \
    $count $groups $area [expr {100.0 * $area / $cell_area}] $cell_area $path]
  puts "spares: flops by chain (chain: stages) [join [lmap {chain list} $chains {format {%s: %s} $chain [lsort -integer $list]}] {; }]"
  if {[llength $problems]} {
    foreach problem $problems {
      puts "spares: $problem"
    }
    error "spares: [llength $problems] problem(s) with the spare cells"
  }
}

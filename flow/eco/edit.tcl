# Metal-only change, first step: the spare map's connections on the released database. Nets whose
# wiring stays on M1 to M4 lose it and are routed again. Nets that also use V4 and above keep their
# wiring here, and the list of pins that they lose goes to the next step, which cuts those branches.

read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# wiring on V4 and above, which the change must leave as it is
proc held_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] >= 5} {
      return 1
    }
  }
  return 0
}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names "PIN/[$bterm getName]"
  }
  return [lsort $names]
}

# spare map
set touched [dict create]
set removed [dict create]
set in [open $::env(ECO_SPARES)]
set line_number 0
while {[gets $in line] >= 0} {
  incr line_number
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  set name [lindex $line 0]
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "spare map line $line_number: no instance $name"
  }
  foreach connection [lrange $line 1 end] {
    if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $connection -> pin net_name]} {
      error "spare map line $line_number: $connection is not PIN=NET"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare map line $line_number: $name has no pin $pin"
    }
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        error "spare map line $line_number: no net $net_name, and new nets are named eco_*"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    # the spares are held against the tools' own repairs, not against this change
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      if {$old eq $net} {
        error "spare map line $line_number: $name/$pin is already on $net_name"
      }
      if {![dict exists $touched [$old getName]]} {
        dict set touched [$old getName] [list [held_wiring $old] [pin_names $old]]
      }
      set box [$iterm getBBox]
      dict lappend removed [$old getName] [list "$name/$pin" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $iterm disconnect
    }
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] [list [held_wiring $net] [pin_names $net]]
    }
    $net setDoNotTouch 0
    $iterm connect $net
  }
}
close $in

# Nets on M1 to M4 are routed again whole. A net that keeps wiring on V4 and above may lose pins,
# whose branches are cut below V4, and may gain pins only where its driver is the one pin left, so
# that the new branches can start from the driver.
set out [open $::env(ECO_NETS) w]
set rerouted 0
set cut 0
dict for {name state} $touched {
  lassign $state held before
  set net [$block findNet $name]
  set after [pin_names $net]
  set kept [lmap pin $before {expr {$pin in $after ? $pin : [continue]}}]
  set gained [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
  if {!$held} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $out "route $name"
    incr rerouted
    continue
  }
  set kind cut
  if {[llength $gained] > 0} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $kept ? 1 : [continue]}}]
    if {[llength $kept] != 1 || [llength $drivers] != 1} {
      error "net $name has wiring on V4 and above, keeps [llength $kept] pins and gains [llength $gained]"
    }
    set kind extend
  }
  foreach pin [dict get $removed $name] {
    puts $out "$kind $name [join $pin]"
  }
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin in $kept} {
      set box [$iterm getBBox]
      puts $out "keep $name $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  incr cut
}
close $out
puts "edit: [dict size $touched] nets changed, $rerouted routed again, $cut cut below V4"
write_def $::env(ECO_OUT_DEF)

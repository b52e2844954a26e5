# Clock arrival figures of the top, shared by the clock tree, routing and final stages

# Early and late arrival of the clock's rising edge at a pin.
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_figures: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the top's own flops, both edges, without macros and clock gates.
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match {ICG*} $master] || [string match {fakeram*} $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc tile_pins {} {
  return [lmap number {0 1 2 3 4 5 6 7} { get_pins "u_tile$number/clk_core" }]
}

proc sram_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {fakeram*} [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/clk"]
    }
  }
  return $pins
}

# Mean over pins of the midpoint of early and late arrival.
proc mean_arrival {pins scene} {
  return [mean [lmap pin $pins { mean [arrival $pin $scene] }]]
}

# The tile's Liberty view gives the delay from its clock pin to its earliest and latest register, as
# a table over the slew at the pin.
proc interpolate {points values at} {
  if {[llength $points] == 1} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $points] - 1 && [lindex $points $index] < $at} {incr index} {}
  set x0 [lindex $points [expr {$index - 1}]]
  set x1 [lindex $points $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc tile_insertion {path slew} {
  set file [open $path]
  set text [read $file]
  close $file
  set pin [string first "pin(\"clk_core\")" $text]
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $pin]
    if {$pin < 0 || $at < 0
        || ![regexp -start $at {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "clock_figures: no $type at clk_core in $path"
    }
    set points 0
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {$template ne "scalar" && ![regexp $pattern $text -> points]} {
      error "clock_figures: no table $template in $path"
    }
    lappend found [interpolate [split $points ,] [split $values ,] $slew]
  }
  return $found
}

# {scene {earliest latest}} of the tile's registers behind its clock pin, from the views of both corners.
proc tile_insertions {} {
  set views [dict create slow [lsearch -inline $::env(CLUSTER_LIBS_SLOW) *attn_tile_ss.lib] \
    fast [lsearch -inline $::env(CLUSTER_LIBS_FAST) *attn_tile_ff.lib]]
  set found [dict create]
  foreach scene {slow fast} property {slew_max slew_min} {
    set slew [mean [lmap pin [tile_pins] { get_property $pin $property }]]
    dict set found $scene [tile_insertion [dict get $views $scene] $slew]
  }
  return $found
}

# Insertion and skew from the clk_core port to every register and SRAM clock pin of the cluster, on
# the midpoints of early and late arrival, as sign-off takes them. A tile's registers are taken as its
# pin arrival plus its own earliest and latest insertion.
proc write_clock_figures {path} {
  set insertions [tile_insertions]
  set out [open $path w]
  puts $out [format "%-5s %-22s %8s %8s %8s %8s" corner group earliest latest mean spread]
  foreach scene {slow fast} {
    lassign [dict get $insertions $scene] tile_earliest tile_latest
    set groups [dict create]
    foreach {label pins} [list "tile clock pins" [tile_pins] "top registers" [register_pins clk_core] \
        "SRAM clock pins" [sram_pins] "pclk registers" [register_pins pclk]] {
      set times [lmap pin $pins { arrival $pin $scene }]
      dict set groups $label $times
      set middles [lmap time $times { mean $time }]
      puts $out [format "%-5s %-22s %8.1f %8.1f %8.1f %8.1f" $scene $label \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] [mean $middles] \
        [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
    }
    set tile_middles [lmap time [dict get $groups "tile clock pins"] { mean $time }]
    set tile_low [expr {[tcl::mathfunc::min {*}$tile_middles] + $tile_earliest}]
    set tile_high [expr {[tcl::mathfunc::max {*}$tile_middles] + $tile_latest}]
    set tile_mean [expr {[mean $tile_middles] + ($tile_earliest + $tile_latest) / 2.0}]
    puts $out [format "%-5s %-22s %8.1f %8.1f %8.1f %8.1f" $scene "tile registers" $tile_low $tile_high $tile_mean \
      [expr {$tile_high - $tile_low}]]

    set top [concat [dict get $groups "top registers"] [dict get $groups "SRAM clock pins"]]
    set top_middles [lmap time $top { mean $time }]
    set low [expr {min($tile_low, [tcl::mathfunc::min {*}$top_middles])}]
    set high [expr {max($tile_high, [tcl::mathfunc::max {*}$top_middles])}]
    set offsets [lmap middle $top_middles { expr {$middle - $tile_mean} }]
    puts $out [format "%-5s insertion %.1f ps, skew %.1f ps, top against the tiles' mean %+.1f to %+.1f ps" $scene \
      $high [expr {$high - $low}] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  close $out
}

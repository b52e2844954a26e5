# Flat setup or hold at one corner, tile paths and tile-to-tile links included

source [file join [file dirname [info script]] flat_design.tcl]

set corner [string tolower $::env(FLAT_CORNER)]
set check $::env(FLAT_CHECK)
set side [dict get {setup max hold min} $check]
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# whole cluster
with_output_to_variable worst { report_worst_slack -$side -digits 3 }
if {![regexp "worst slack $side (\\S+)" $worst -> slack]} {
  puts "flat_timing: no worst slack in: $worst"
  exit 1
}
with_output_to_variable total { report_tns -$side -digits 3 }
if {![regexp "tns $side (\\S+)" $total -> tns]} {
  puts "flat_timing: no total negative slack in: $total"
  exit 1
}

# tile-to-tile links: the stream and drain inputs of tiles 1 to 7, each driven by the tile before it
set links [get_pins [lmap tile [lrange $tiles 1 end] { list $tile/stream_in_* $tile/drain_in_* }]]
set link_slack inf
set link_pin ""
foreach pin $links {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || [string match *INF $value]} {
    continue
  }
  if {$value < $link_slack} {
    set link_slack $value
    set link_pin [get_full_name $pin]
  }
}
if {$link_pin eq ""} {
  puts "flat_timing: no timed path crosses a tile-to-tile link"
  exit 1
}

# reports
report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $reports/${check}_$corner.rpt
report_checks -path_delay $side -through [get_pins $link_pin] -format full_clock_expanded -digits 3 \
  > $reports/${check}_${corner}_link.rpt

puts [format "flat_timing: %s at %s, worst %.3f ps, total %.3f ps, worst link %.3f ps at %s" \
  $check [string toupper $corner] $slack $tns $link_slack $link_pin]
puts [format "FIGURE flat_%s_%s_ns %.4f" $check $corner [expr {$slack / 1000.0}]]
puts [format "FIGURE flat_%s_tns_%s_ns %.4f" $check $corner [expr {$tns / 1000.0}]]
puts [format "FIGURE flat_%s_link_%s_ns %.4f" $check $corner [expr {$link_slack / 1000.0}]]

if {$slack < 0} {
  puts "flat_timing: FAIL, negative $check slack at [string toupper $corner], paths in $reports/${check}_$corner.rpt"
  exit 1
}
puts "flat_timing: PASS"

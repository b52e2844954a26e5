# Picture of the column of a changed attn_cluster, with the nets that the change routed highlighted

foreach lef $::env(CLUSTER_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set in [open $::env(ECO_NETS)]
set count 0
while {[gets $in line] >= 0} {
  lassign $line kind name
  if {$kind in {route extend}} {
    select -type Net -name $name -highlight 0
    incr count
  }
}
close $in
puts "picture: $count nets highlighted"

# The other signal wiring and the supply grid are left out, so that the change stands out over the cells.
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} $::env(PICTURE_OUT)
exit

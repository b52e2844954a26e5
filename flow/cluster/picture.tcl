# Picture of an attn_cluster DEF, drawn by OpenROAD's viewer

foreach lef $::env(CLUSTER_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The width is given in pixels, because the default of one pixel a database unit is far too large. The
# supply grid is left out, since its M6 and M7 straps would cover everything else.
# PICTURE_AREA, when given, draws only that part of the die (x0 y0 x1 y1 in um).
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width $::env(PICTURE_WIDTH) {*}$area -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $::env(PICTURE_OUT)
exit

# Routing congestion of a placed tile DEF, drawn after a global route in this session
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# The image is drawn to a given width, since the default of one pixel a database unit fails to save.
save_image -width 600 -display_option {{Heat Maps/Routing Congestion} true} $::env(PICTURE_OUT)
exit

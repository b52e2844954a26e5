# Tile flow settings, by stage

# floorplan
set core_utilization 0.58
# Rows (0.27 um), sites (0.054 um) and the M3 to M5 tracks (0.036 and 0.048 um) all divide 2.16 um.
set die_grid 2.16
set pin_layer M4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_flop SDFHx1_ASAP7_75t_R
set scan_flop_falling SDFLx1_ASAP7_75t_R
set scan_exclude {}

# power grid
set strap_layer M5

# placement
set place_density 0.68

# routing
# M1 carries only the cells' pins and the rails, so signal routes start on M2.
set min_routing_layer M2
set max_routing_layer M5

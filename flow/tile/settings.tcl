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

# clock tree
# LVT buffers gave the shortest tree of the settings tried. With the root's repeat taken out (cts.tcl)
# the registers see the clock about 198 ps after the pin at SS, against the specification's 180 (the
# run record "Tile clock tree" has the trials).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
# Hold is repaired at SS and FF to 15 ps on estimated wires. Flat timing at the top reads hold inside a
# tile 4 to 6 ps worse than the tile alone. A margin of 25 ps doubled the hold buffers to 9.4% of the
# cell area, over the 8% target.
set timing_corners {ss ff}
set hold_margin 15
set hold_area_limit 8.0

# routing
# M1 carries only the cells' pins and the rails, so signal routes start on M2.
set min_routing_layer M2
set max_routing_layer M5
# The congestion map of the first global route shows horizontal crowding over the accumulator, where
# M2 and M4 overflowed and M3 and M5 stayed under 35% in use. The horizontal layers therefore keep a
# smaller reserve for the detailed route than the vertical ones.
set layer_adjustments {M2 0.10 M3 0.25 M4 0.0 M5 0.25}
# Repair on the global routes left +0.6 ps at SS, and the detailed route lost 3.5 ps of it (sign-off
# then read -1.9 ps on a drain input path, which had three hold buffers on it). Setup repair now keeps a
# margin, and hold repair keeps clear of it.
set setup_margin 10
# Setup reads 20 to 45 ps worse on global routes than after the detailed route, so a miss of up to 30 ps
# there still lets the detailed route start.
set route_setup_limit -30
# Each threshold voltage has its own implant, so each gets its own fillers.
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# speed grade
# The 1.2 GHz grade's own settings (TILE_GRADE_SETTINGS) follow, and win where they differ.
if {[info exists ::env(TILE_GRADE_SETTINGS)] && $::env(TILE_GRADE_SETTINGS) ne ""} {
  source $::env(TILE_GRADE_SETTINGS)
}

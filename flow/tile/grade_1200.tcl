# Tile flow settings of the 1.2 GHz grade that differ from the 1.0 GHz grade's

# floorplan
# The released core stays, so that both grades share the tile's LEF and the cluster's floorplan,
# whatever the utilization.
set fixed_core_side 88.56
# Every stage, spare cells included, stays within 70% of that core.
set utilization_budget 0.70

# routing
# The first whole sign-off of the grade's tile found an INVx1 of the scan_en tree, left by repair after
# placement, driving 15 inverters at 367 ps of slew at SS, over the 320 ps limit. The functional mode holds
# scan_en constant, so no later repair looked at that net. Electrical repair of every net, scan_en's
# included, with a fifth of each slew limit in hand now follows timing repair on the global routes.
set route_slew_margin 20
# Repair swaps cells on late paths to SLVT, whose implant gets fillers of its own.
lappend fill_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# spare cells
# Groups spread over the core. The tree, hold buffers and repair add about a tenth to the cell area after
# placement, so a share of 1.7% there ends near 1.5% of the final cell area.
set spare_share 0.017

# clock tree
# The first whole sign-off of the grade's tile read its worst static drop (0.74 mV on VSS, 0.106%) at a
# leaf clock buffer midway between two straps, and the next ones at other clock buffers: at 1.2 GHz each
# leaf buffer draws about 18 uA, which runs along the 0.018 um M1 and M2 rails to the straps. The tree's
# buffers now sit between a VDD and a VSS strap (cts.tcl), so that the drop of tile and top together
# stays within the released 1.31%.
set clock_buffers_under_straps 1

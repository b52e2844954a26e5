# Cluster flow settings of the 1.2 GHz grade that differ from the 1.0 GHz grade's

# spare cells
# The groups stay in the column west of the tiles, clear of the channels and the tile links. The clock
# tree, the delay line and repair add half as much again to the column's cells after placement, so a
# share of 2.3% at placement ends near 1.5% of the final cell area.
set spare_share 0.023
set spare_west_of attn_tile

# fill
# Repair swaps cells on late paths to SLVT, whose implant gets fillers of its own.
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

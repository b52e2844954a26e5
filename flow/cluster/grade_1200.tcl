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

# power grid
# The SRAMs at 6.0 and 2.4 mW raise the drop in the column, and the M6 and M7 straps above are the
# cluster's supply pins, which stay. On the routed grade with SRAM power from its limits, the worst drop
# (VSS, at the Q staging SRAM) read 1.40% with the released M5 straps of 0.12 um, 1.31% at 0.216 um,
# 1.30% at 0.312 um and 1.25% at 0.504 um. With 0.312 um straps and the SRAM grid's pitch halved, so
# that each SRAM's M4 stripes meet twice the vias, it read 1.24%, and with 0.408 um straps over the
# SRAMs at that pitch 1.21%. Wider straps in the column as well left the router thousands of violations
# there.
set m5_strap_width 0.312
set m5_sram_width 0.408
set m5_sram_pitch 1.08

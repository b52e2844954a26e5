# attn_tile_1200: the tile of the cluster's 1.2 GHz grade, for HBM3E at 9.6 Gb/s over the memory
# controller's 8:1 gearbox. Everything but the functional clock is the 1.0 GHz grade's.
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The released tile outline (90.72 x 90.72 um), so that either grade fits the same cluster floorplan.
[[goal]]
figure = "die_area_um2"
max = 8231

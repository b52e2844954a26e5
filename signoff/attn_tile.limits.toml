# attn_tile: one of the eight identical tiles of the attention cluster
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
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: a square core holding the synthesized scan netlist at 58% utilization, on the
# common grid, with its margin (90.72 x 90.72 um).
[[goal]]
figure = "die_area_um2"
max = 8231

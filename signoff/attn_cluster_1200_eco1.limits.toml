# attn_cluster_1200_eco1: revision 2 of the cluster's 1.2 GHz grade, a metal-only change of the
# released layout. The limits are attn_cluster_1200's, unchanged.
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# SRAM power scaled with the clock from the 1.0 GHz figures of 5 and 2 mW.
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_256x32 = 2.4

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Stream ports keep the 1.0 GHz grade's share of the period outside: 40% for the load port, 45% for
# the result port.
[[timing.port]]
name = "s_load_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_result_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The same cycles per block as the 1.0 GHz grade: 308 with 16 lanes.
[[goal]]
figure = "block_cycles_over_lanes"
value = "bench_block_cycles - 4096 / bench_lanes"
max = 52

# The released cluster outline (463.158 x 190.080 um), so that the chip floorplan takes either grade.
[[goal]]
figure = "die_area_um2"
max = 88040

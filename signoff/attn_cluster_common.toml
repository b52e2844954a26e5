# Entries that both grades of the cluster share
include = ["signoff/attn_cluster_reset_bench.toml"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# crossings from pclk into clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request"]
reason = "APB request toggle, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.enable"]
reason = "CTRL.ENABLE, a static level that the sequencer samples at each group start"

# crossings from clk_core into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge"]
reason = "core acknowledge toggle of the status handshake"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset"]
reason = "core reset state for STATUS.CORE_RESET and the GROUPS copy"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.held"]
reason = "status word held by the core from its load until the next request, copied after the acknowledge has passed its synchronizer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, both edges synchronized by two flops in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly while the clocks are stopped"

# scan data in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data, held by the tester and never captured while scan_en is low; the shift mode times these paths"

[[allow]]
what = "latch"
names = ["scan_lockup_32", "scan_lockup_33"]
reason = "lockup latches at the head of the two clk_core chains, which start on falling-edge flops; they hold the bit from scan_in, which shift gives half the period, from the rising edge to the falling one"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is added in the layout: flops become scan flops after the floorplan and every clock gate's test enable joins scan_en, the top's three chains are stitched after placement, and each tile's chains are wired from its scan_out pins to the top's scan_out ports, which the RTL ties low"

# Feed points of the chip grid, every 20 um along each M7 strap. Generated: the power grid stage
# (make pdn-top) writes them to build/attn_cluster/power_sources.toml, make update-power-sources copies
# them here, and make check-power-sources fails while the two lists differ.
[power]
mode = "func"
sources.VDD = [["M7", 15.000, 10.000], ["M7", 15.000, 30.000], ["M7", 15.000, 50.000], ["M7", 15.000, 70.000], ["M7", 15.000, 90.000], ["M7", 15.000, 110.000], ["M7", 15.000, 130.000], ["M7", 15.000, 150.000], ["M7", 15.000, 170.000], ["M7", 35.000, 10.000], ["M7", 35.000, 30.000], ["M7", 35.000, 50.000], ["M7", 35.000, 70.000], ["M7", 35.000, 90.000], ["M7", 35.000, 110.000], ["M7", 35.000, 130.000], ["M7", 35.000, 150.000], ["M7", 35.000, 170.000], ["M7", 55.000, 10.000], ["M7", 55.000, 30.000], ["M7", 55.000, 50.000], ["M7", 55.000, 70.000], ["M7", 55.000, 90.000], ["M7", 55.000, 110.000], ["M7", 55.000, 130.000], ["M7", 55.000, 150.000], ["M7", 55.000, 170.000], ["M7", 75.000, 10.000], ["M7", 75.000, 30.000], ["M7", 75.000, 50.000], ["M7", 75.000, 70.000], ["M7", 75.000, 90.000], ["M7", 75.000, 110.000], ["M7", 75.000, 130.000], ["M7", 75.000, 150.000], ["M7", 75.000, 170.000], ["M7", 95.000, 10.000], ["M7", 95.000, 30.000], ["M7", 95.000, 50.000], ["M7", 95.000, 70.000], ["M7", 95.000, 90.000], ["M7", 95.000, 110.000], ["M7", 95.000, 130.000], ["M7", 95.000, 150.000], ["M7", 95.000, 170.000], ["M7", 115.000, 10.000], ["M7", 115.000, 30.000], ["M7", 115.000, 50.000], ["M7", 115.000, 70.000], ["M7", 115.000, 90.000], ["M7", 115.000, 110.000], ["M7", 115.000, 130.000], ["M7", 115.000, 150.000], ["M7", 115.000, 170.000], ["M7", 135.000, 10.000], ["M7", 135.000, 30.000], ["M7", 135.000, 50.000], ["M7", 135.000, 70.000], ["M7", 135.000, 90.000], ["M7", 135.000, 110.000], ["M7", 135.000, 130.000], ["M7", 135.000, 150.000], ["M7", 135.000, 170.000], ["M7", 155.000, 10.000], ["M7", 155.000, 30.000], ["M7", 155.000, 50.000], ["M7", 155.000, 70.000], ["M7", 155.000, 90.000], ["M7", 155.000, 110.000], ["M7", 155.000, 130.000], ["M7", 155.000, 150.000], ["M7", 155.000, 170.000], ["M7", 175.000, 10.000], ["M7", 175.000, 30.000], ["M7", 175.000, 50.000], ["M7", 175.000, 70.000], ["M7", 175.000, 90.000], ["M7", 175.000, 110.000], ["M7", 175.000, 130.000], ["M7", 175.000, 150.000], ["M7", 175.000, 170.000], ["M7", 195.000, 10.000], ["M7", 195.000, 30.000], ["M7", 195.000, 50.000], ["M7", 195.000, 70.000], ["M7", 195.000, 90.000], ["M7", 195.000, 110.000], ["M7", 195.000, 130.000], ["M7", 195.000, 150.000], ["M7", 195.000, 170.000], ["M7", 215.000, 10.000], ["M7", 215.000, 30.000], ["M7", 215.000, 50.000], ["M7", 215.000, 70.000], ["M7", 215.000, 90.000], ["M7", 215.000, 110.000], ["M7", 215.000, 130.000], ["M7", 215.000, 150.000], ["M7", 215.000, 170.000], ["M7", 235.000, 10.000], ["M7", 235.000, 30.000], ["M7", 235.000, 50.000], ["M7", 235.000, 70.000], ["M7", 235.000, 90.000], ["M7", 235.000, 110.000], ["M7", 235.000, 130.000], ["M7", 235.000, 150.000], ["M7", 235.000, 170.000], ["M7", 255.000, 10.000], ["M7", 255.000, 30.000], ["M7", 255.000, 50.000], ["M7", 255.000, 70.000], ["M7", 255.000, 90.000], ["M7", 255.000, 110.000], ["M7", 255.000, 130.000], ["M7", 255.000, 150.000], ["M7", 255.000, 170.000], ["M7", 275.000, 10.000], ["M7", 275.000, 30.000], ["M7", 275.000, 50.000], ["M7", 275.000, 70.000], ["M7", 275.000, 90.000], ["M7", 275.000, 110.000], ["M7", 275.000, 130.000], ["M7", 275.000, 150.000], ["M7", 275.000, 170.000], ["M7", 295.000, 10.000], ["M7", 295.000, 30.000], ["M7", 295.000, 50.000], ["M7", 295.000, 70.000], ["M7", 295.000, 90.000], ["M7", 295.000, 110.000], ["M7", 295.000, 130.000], ["M7", 295.000, 150.000], ["M7", 295.000, 170.000], ["M7", 315.000, 10.000], ["M7", 315.000, 30.000], ["M7", 315.000, 50.000], ["M7", 315.000, 70.000], ["M7", 315.000, 90.000], ["M7", 315.000, 110.000], ["M7", 315.000, 130.000], ["M7", 315.000, 150.000], ["M7", 315.000, 170.000], ["M7", 335.000, 10.000], ["M7", 335.000, 30.000], ["M7", 335.000, 50.000], ["M7", 335.000, 70.000], ["M7", 335.000, 90.000], ["M7", 335.000, 110.000], ["M7", 335.000, 130.000], ["M7", 335.000, 150.000], ["M7", 335.000, 170.000], ["M7", 355.000, 10.000], ["M7", 355.000, 30.000], ["M7", 355.000, 50.000], ["M7", 355.000, 70.000], ["M7", 355.000, 90.000], ["M7", 355.000, 110.000], ["M7", 355.000, 130.000], ["M7", 355.000, 150.000], ["M7", 355.000, 170.000], ["M7", 375.000, 10.000], ["M7", 375.000, 30.000], ["M7", 375.000, 50.000], ["M7", 375.000, 70.000], ["M7", 375.000, 90.000], ["M7", 375.000, 110.000], ["M7", 375.000, 130.000], ["M7", 375.000, 150.000], ["M7", 375.000, 170.000], ["M7", 395.000, 10.000], ["M7", 395.000, 30.000], ["M7", 395.000, 50.000], ["M7", 395.000, 70.000], ["M7", 395.000, 90.000], ["M7", 395.000, 110.000], ["M7", 395.000, 130.000], ["M7", 395.000, 150.000], ["M7", 395.000, 170.000], ["M7", 415.000, 10.000], ["M7", 415.000, 30.000], ["M7", 415.000, 50.000], ["M7", 415.000, 70.000], ["M7", 415.000, 90.000], ["M7", 415.000, 110.000], ["M7", 415.000, 130.000], ["M7", 415.000, 150.000], ["M7", 415.000, 170.000], ["M7", 435.000, 10.000], ["M7", 435.000, 30.000], ["M7", 435.000, 50.000], ["M7", 435.000, 70.000], ["M7", 435.000, 90.000], ["M7", 435.000, 110.000], ["M7", 435.000, 130.000], ["M7", 435.000, 150.000], ["M7", 435.000, 170.000], ["M7", 455.000, 10.000], ["M7", 455.000, 30.000], ["M7", 455.000, 50.000], ["M7", 455.000, 70.000], ["M7", 455.000, 90.000], ["M7", 455.000, 110.000], ["M7", 455.000, 130.000], ["M7", 455.000, 150.000], ["M7", 455.000, 170.000]]
sources.VSS = [["M7", 5.000, 10.000], ["M7", 5.000, 30.000], ["M7", 5.000, 50.000], ["M7", 5.000, 70.000], ["M7", 5.000, 90.000], ["M7", 5.000, 110.000], ["M7", 5.000, 130.000], ["M7", 5.000, 150.000], ["M7", 5.000, 170.000], ["M7", 25.000, 10.000], ["M7", 25.000, 30.000], ["M7", 25.000, 50.000], ["M7", 25.000, 70.000], ["M7", 25.000, 90.000], ["M7", 25.000, 110.000], ["M7", 25.000, 130.000], ["M7", 25.000, 150.000], ["M7", 25.000, 170.000], ["M7", 45.000, 10.000], ["M7", 45.000, 30.000], ["M7", 45.000, 50.000], ["M7", 45.000, 70.000], ["M7", 45.000, 90.000], ["M7", 45.000, 110.000], ["M7", 45.000, 130.000], ["M7", 45.000, 150.000], ["M7", 45.000, 170.000], ["M7", 65.000, 10.000], ["M7", 65.000, 30.000], ["M7", 65.000, 50.000], ["M7", 65.000, 70.000], ["M7", 65.000, 90.000], ["M7", 65.000, 110.000], ["M7", 65.000, 130.000], ["M7", 65.000, 150.000], ["M7", 65.000, 170.000], ["M7", 85.000, 10.000], ["M7", 85.000, 30.000], ["M7", 85.000, 50.000], ["M7", 85.000, 70.000], ["M7", 85.000, 90.000], ["M7", 85.000, 110.000], ["M7", 85.000, 130.000], ["M7", 85.000, 150.000], ["M7", 85.000, 170.000], ["M7", 105.000, 10.000], ["M7", 105.000, 30.000], ["M7", 105.000, 50.000], ["M7", 105.000, 70.000], ["M7", 105.000, 90.000], ["M7", 105.000, 110.000], ["M7", 105.000, 130.000], ["M7", 105.000, 150.000], ["M7", 105.000, 170.000], ["M7", 125.000, 10.000], ["M7", 125.000, 30.000], ["M7", 125.000, 50.000], ["M7", 125.000, 70.000], ["M7", 125.000, 90.000], ["M7", 125.000, 110.000], ["M7", 125.000, 130.000], ["M7", 125.000, 150.000], ["M7", 125.000, 170.000], ["M7", 145.000, 10.000], ["M7", 145.000, 30.000], ["M7", 145.000, 50.000], ["M7", 145.000, 70.000], ["M7", 145.000, 90.000], ["M7", 145.000, 110.000], ["M7", 145.000, 130.000], ["M7", 145.000, 150.000], ["M7", 145.000, 170.000], ["M7", 165.000, 10.000], ["M7", 165.000, 30.000], ["M7", 165.000, 50.000], ["M7", 165.000, 70.000], ["M7", 165.000, 90.000], ["M7", 165.000, 110.000], ["M7", 165.000, 130.000], ["M7", 165.000, 150.000], ["M7", 165.000, 170.000], ["M7", 185.000, 10.000], ["M7", 185.000, 30.000], ["M7", 185.000, 50.000], ["M7", 185.000, 70.000], ["M7", 185.000, 90.000], ["M7", 185.000, 110.000], ["M7", 185.000, 130.000], ["M7", 185.000, 150.000], ["M7", 185.000, 170.000], ["M7", 205.000, 10.000], ["M7", 205.000, 30.000], ["M7", 205.000, 50.000], ["M7", 205.000, 70.000], ["M7", 205.000, 90.000], ["M7", 205.000, 110.000], ["M7", 205.000, 130.000], ["M7", 205.000, 150.000], ["M7", 205.000, 170.000], ["M7", 225.000, 10.000], ["M7", 225.000, 30.000], ["M7", 225.000, 50.000], ["M7", 225.000, 70.000], ["M7", 225.000, 90.000], ["M7", 225.000, 110.000], ["M7", 225.000, 130.000], ["M7", 225.000, 150.000], ["M7", 225.000, 170.000], ["M7", 245.000, 10.000], ["M7", 245.000, 30.000], ["M7", 245.000, 50.000], ["M7", 245.000, 70.000], ["M7", 245.000, 90.000], ["M7", 245.000, 110.000], ["M7", 245.000, 130.000], ["M7", 245.000, 150.000], ["M7", 245.000, 170.000], ["M7", 265.000, 10.000], ["M7", 265.000, 30.000], ["M7", 265.000, 50.000], ["M7", 265.000, 70.000], ["M7", 265.000, 90.000], ["M7", 265.000, 110.000], ["M7", 265.000, 130.000], ["M7", 265.000, 150.000], ["M7", 265.000, 170.000], ["M7", 285.000, 10.000], ["M7", 285.000, 30.000], ["M7", 285.000, 50.000], ["M7", 285.000, 70.000], ["M7", 285.000, 90.000], ["M7", 285.000, 110.000], ["M7", 285.000, 130.000], ["M7", 285.000, 150.000], ["M7", 285.000, 170.000], ["M7", 305.000, 10.000], ["M7", 305.000, 30.000], ["M7", 305.000, 50.000], ["M7", 305.000, 70.000], ["M7", 305.000, 90.000], ["M7", 305.000, 110.000], ["M7", 305.000, 130.000], ["M7", 305.000, 150.000], ["M7", 305.000, 170.000], ["M7", 325.000, 10.000], ["M7", 325.000, 30.000], ["M7", 325.000, 50.000], ["M7", 325.000, 70.000], ["M7", 325.000, 90.000], ["M7", 325.000, 110.000], ["M7", 325.000, 130.000], ["M7", 325.000, 150.000], ["M7", 325.000, 170.000], ["M7", 345.000, 10.000], ["M7", 345.000, 30.000], ["M7", 345.000, 50.000], ["M7", 345.000, 70.000], ["M7", 345.000, 90.000], ["M7", 345.000, 110.000], ["M7", 345.000, 130.000], ["M7", 345.000, 150.000], ["M7", 345.000, 170.000], ["M7", 365.000, 10.000], ["M7", 365.000, 30.000], ["M7", 365.000, 50.000], ["M7", 365.000, 70.000], ["M7", 365.000, 90.000], ["M7", 365.000, 110.000], ["M7", 365.000, 130.000], ["M7", 365.000, 150.000], ["M7", 365.000, 170.000], ["M7", 385.000, 10.000], ["M7", 385.000, 30.000], ["M7", 385.000, 50.000], ["M7", 385.000, 70.000], ["M7", 385.000, 90.000], ["M7", 385.000, 110.000], ["M7", 385.000, 130.000], ["M7", 385.000, 150.000], ["M7", 385.000, 170.000], ["M7", 405.000, 10.000], ["M7", 405.000, 30.000], ["M7", 405.000, 50.000], ["M7", 405.000, 70.000], ["M7", 405.000, 90.000], ["M7", 405.000, 110.000], ["M7", 405.000, 130.000], ["M7", 405.000, 150.000], ["M7", 405.000, 170.000], ["M7", 425.000, 10.000], ["M7", 425.000, 30.000], ["M7", 425.000, 50.000], ["M7", 425.000, 70.000], ["M7", 425.000, 90.000], ["M7", 425.000, 110.000], ["M7", 425.000, 130.000], ["M7", 425.000, 150.000], ["M7", 425.000, 170.000], ["M7", 445.000, 10.000], ["M7", 445.000, 30.000], ["M7", 445.000, 50.000], ["M7", 445.000, 70.000], ["M7", 445.000, 90.000], ["M7", 445.000, 110.000], ["M7", 445.000, 130.000], ["M7", 445.000, 150.000], ["M7", 445.000, 170.000]]

# Entries that both grades of the tile share
include = ["signoff/attn_tile_reset_bench.toml"]

# Shift runs at 10 ns, and the top gives its scan ports half of that.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.03, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 30

# tile_id is tied to a constant at the top, so the SDC times no path from it.
[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tied to the tile's index at the top and never changes while clk_core runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into four chains after a first placement; the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

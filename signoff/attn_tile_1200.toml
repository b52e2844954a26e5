include = ["signoff/attn_tile_1200.limits.toml", "signoff/attn_tile_common.toml"]
design = "designs/attn_tile_1200.json"

[files]
synth = "build/attn_tile_1200/synth/attn_tile.v"
def = "build/attn_tile_1200/final/attn_tile.def"
gds = "build/attn_tile_1200/final/attn_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile_func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile_shift.sdc"]

# Links to the neighbouring tiles: 0.533 ns outside, the period less the uncertainty and the 270 ps that
# the tile keeps inside, with an input minimum of -0.03 ns that keeps the hold margin inside the tile.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.03, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 30

include = ["signoff/attn_tile.limits.toml", "signoff/attn_tile_common.toml"]
design = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/synth/attn_tile.v"
def = "build/attn_tile/final/attn_tile.def"
gds = "build/attn_tile/final/attn_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile_shift.sdc"]

# Links to the neighbouring tiles: 0.70 ns outside, with an input minimum of -0.03 ns that keeps the hold
# margin inside the tile.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.03, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 30

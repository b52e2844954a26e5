# The 1.0 GHz cluster with each K/V buffer on one 256x256 SRAM, over the released 1.0 GHz tile
include = ["signoff/attn_cluster_kv256.limits.toml", "signoff/attn_cluster_common.toml",
  "signoff/attn_cluster_apb_rev1.toml"]
design = "designs/attn_cluster_kv256.json"
# The top reads eight routed tiles in its GDS, so layout checks get more time.
patience = 4

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "attn_tile"
lef = "build/attn_tile/views/attn_tile.lef"
gds = "build/attn_tile/final/attn_tile.gds"
lib = { slow = "build/attn_tile/views/attn_tile_ss.lib", typical = "build/attn_tile/views/attn_tile_tt.lib", fast = "build/attn_tile/views/attn_tile_ff.lib" }

[files]
synth = "build/attn_cluster_kv256/synth/attn_cluster.v"
def = "build/attn_cluster_kv256/final/attn_cluster.def"
gds = "build/attn_cluster_kv256/final/attn_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_cluster_kv256_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_cluster_kv256_shift.sdc"]

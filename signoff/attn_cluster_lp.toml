# The 1.0 GHz cluster with each SRAM clock gated by its chip enable, over the released 1.0 GHz tile
include = ["signoff/attn_cluster_lp.limits.toml", "signoff/attn_cluster_common.toml",
  "signoff/attn_cluster_apb_rev1.toml"]
design = "designs/attn_cluster_lp.json"
# The top reads eight routed tiles in its GDS, so layout checks get more time.
patience = 4

[[macro]]
name = "attn_tile"
lef = "build/attn_tile/views/attn_tile.lef"
gds = "build/attn_tile/final/attn_tile.gds"
lib = { slow = "build/attn_tile/views/attn_tile_ss.lib", typical = "build/attn_tile/views/attn_tile_tt.lib", fast = "build/attn_tile/views/attn_tile_ff.lib" }

[files]
synth = "build/attn_cluster_lp/synth/attn_cluster.v"
def = "build/attn_cluster_lp/final/attn_cluster.def"
gds = "build/attn_cluster_lp/final/attn_cluster.gds"

# Release 1.0's constraints: no line differs for the revision.
[[mode]]
name = "func"
sdc = ["constraints/attn_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_cluster_shift.sdc"]

# The bench cannot bind the read-timing checker (sign-off's design check counts a bind as reaching
# inside the design), so the checker runs as the project's own check. This fault shows it catching a
# sequencer that takes every scale word as fresh, which the bench alone passes on this level.
[[fault]]
name = "read_scale_fresh"
patch = "checks/faults/read_scale_fresh.patch"
command = "make check-read-timing-lp"
says = "took a fresh scale word from"

include = ["signoff/attn_cluster.limits.toml", "signoff/attn_cluster_common.toml",
  "signoff/attn_cluster_apb_rev1.toml"]
design = "design.json"
# The top reads eight routed tiles in its GDS, so layout checks get more time.
patience = 4

[[macro]]
name = "attn_tile"
lef = "build/attn_tile/views/attn_tile.lef"
gds = "build/attn_tile/final/attn_tile.gds"
lib = { slow = "build/attn_tile/views/attn_tile_ss.lib", typical = "build/attn_tile/views/attn_tile_tt.lib", fast = "build/attn_tile/views/attn_tile_ff.lib" }

[files]
synth = "build/attn_cluster/synth/attn_cluster.v"
def = "build/attn_cluster/final/attn_cluster.def"
gds = "build/attn_cluster/final/attn_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_cluster_shift.sdc"]

# Every run of the cluster bench passes on a dot unit whose position stage keeps its valid through a
# core reset. Both runs of the reset sweep bench must fail on it.
[[fault]]
name = "position_valid_reset"
patch = "checks/faults/position_valid_reset.patch"
command = "make -f tb/bench.mk bench-reset-run"
says = "0 passed, 2 failed"

include = "signoff/attn_tile.limits.toml"
design = "designs/attn_tile.json"

# Second cluster bench: core resets swept across the processing of a case, each followed by the whole
# case again. Sign-off's coverage and mutants run it beside the cluster bench, and tb/bench.mk reads the
# same entry for local runs.
[[extra_bench]]
top = "attn_cluster_reset_tb"
files = ["tb/attn_tb_edge_rules.sv", "tb/attn_tb_stream_rules.sv", "tb/attn_cluster_reset_tb.sv"]
plusargs = ["+case=minimal", "+case=short +step=649"]

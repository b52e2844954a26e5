# The reset sweep bench at the tile level, with the cluster's own RTL among its files as in the tile's
# design file, so that it runs on the tile where it stands
[[extra_bench]]
top = "attn_cluster_reset_tb"
files = ["rtl/attn_apb_regs.sv", "rtl/attn_cluster.sv", "rtl/attn_drain_collector.sv", "rtl/attn_kv_buffer.sv",
  "rtl/attn_load_port.sv", "rtl/attn_query_buffer.sv", "rtl/attn_reset_sync.sv", "rtl/attn_result_port.sv",
  "rtl/attn_sequencer.sv", "rtl/attn_sram_256x128.sv", "rtl/attn_sram_256x32.sv", "rtl/attn_status_crossing.sv",
  "rtl/attn_sync.sv", "tb/attn_tb_edge_rules.sv", "tb/attn_tb_stream_rules.sv", "tb/attn_cluster_reset_tb.sv"]
plusargs = ["+case=minimal", "+case=short +step=649"]

{
  "top": "attn_cluster",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_accumulator.sv",
    "rtl/attn_apb_regs.sv",
    "rtl/attn_carry_save.sv",
    "rtl/attn_clock_gate.sv",
    "rtl/attn_cluster.sv",
    "rtl/attn_divider.sv",
    "rtl/attn_dot_unit.sv",
    "rtl/attn_drain_collector.sv",
    "rtl/attn_drain_control.sv",
    "rtl/attn_drain_register.sv",
    "rtl/attn_e4m3_product.sv",
    "rtl/attn_exp2.sv",
    "rtl/attn_fp32_add.sv",
    "rtl/attn_fp32_mul_bf16.sv",
    "rtl/attn_kv_buffer.sv",
    "rtl/attn_load_port.sv",
    "rtl/attn_operand_select.sv",
    "rtl/attn_q_store.sv",
    "rtl/attn_query_buffer.sv",
    "rtl/attn_requantizer.sv",
    "rtl/attn_reset_seen.sv",
    "rtl/attn_reset_sync.sv",
    "rtl/attn_result_port.sv",
    "rtl/attn_score_path.sv",
    "rtl/attn_sequencer.sv",
    "rtl/attn_softmax.sv",
    "rtl/lp/attn_sram_256x128.sv",
    "rtl/lp/attn_sram_256x32.sv",
    "rtl/attn_status_crossing.sv",
    "rtl/attn_stream_register.sv",
    "rtl/attn_sync.sv",
    "rtl/attn_tile.sv",
    "rtl/attn_tile_control.sv",
    "rtl/attn_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attn_cluster_tb",
    "files": [
      "tb/attn_tb_edge_rules.sv",
      "tb/attn_tb_stream_rules.sv",
      "tb/attn_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=backpressure +case=short +seed=1",
      "+test=specials +case=specials",
      "+test=gaps +case=workload +seed=2",
      "+test=core_reset +case=short",
      "+test=core_reset_readout +case=short",
      "+test=apb_reset +case=workload",
      "+test=registers +case=minimal",
      "+test=minimal +case=minimal",
      "+test=gaps +case=short +seed=3",
      "+test=backpressure +case=specials +seed=5",
      "+test=specials +case=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "attn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/attn_cluster_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "attn_cluster",
  "files": [
    "build/attn_cluster_1200_eco1/src/rtl/attn_pkg.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_accumulator.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_apb_regs.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_carry_save.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_clock_gate.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_cluster.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_divider.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_dot_unit.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_drain_collector.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_drain_control.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_drain_register.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_e4m3_product.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_exp2.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_fp32_add.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_fp32_mul_bf16.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_kv_buffer.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_load_port.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_operand_select.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_q_store.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_query_buffer.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_requantizer.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_reset_seen.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_reset_sync.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_result_port.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_score_path.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_sequencer.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_softmax.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_sram_256x128.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_sram_256x32.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_status_crossing.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_stream_register.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_sync.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_tile.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_tile_control.sv",
    "build/attn_cluster_1200_eco1/src/rtl/attn_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/attn_cluster_1200_eco1/src/tb/attn_tb_edge_rules.sv",
      "build/attn_cluster_1200_eco1/src/tb/attn_tb_stream_rules.sv",
      "build/attn_cluster_1200_eco1/src/tb/attn_cluster_tb.sv"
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

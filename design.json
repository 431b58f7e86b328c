{
  "top": "cassowary_agg",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32_2p.sv",
    "rtl/header_ecc.sv",
    "rtl/link_ingress.sv",
    "rtl/buffer_manager.sv",
    "rtl/bank_arbiter.sv",
    "rtl/header_ecc_gen.sv",
    "rtl/lane_distributor.sv",
    "rtl/output_scheduler.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/cassowary_agg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cassowary_agg_tb",
    "files": [
      "model/agg_model.sv",
      "tb/agg_bench_pkg.sv",
      "tb/cassowary_agg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=remap",
      "+test=errors",
      "+test=short",
      "+test=credits",
      "+test=conflicts+port_rate",
      "+test=core_reset+reset_write",
      "+test=ring_reset",
      "+test=ring",
      "+test=flush",
      "+test=alloc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agg_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cassowary_agg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_a_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
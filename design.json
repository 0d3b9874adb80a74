{
  "top": "vrp",
  "files": [
    "rtl/vrp_reset_sync.v",
    "rtl/vrp_clock_gate.v",
    "rtl/vrp_sram_clock_gate.v",
    "rtl/vrp_sram_64x256.v",
    "rtl/vrp_sram_64x28.v",
    "rtl/vrp_rf_128x64.v",
    "rtl/vrp_rf_64x64.v",
    "rtl/vrp_uop_queue.v",
    "rtl/vrp_idx_buffer.v",
    "rtl/vrp_extract.v",
    "rtl/vrp_agu.v",
    "rtl/vrp_coalesce.v",
    "rtl/vrp_filter.v",
    "rtl/vrp_miss_table.v",
    "rtl/vrp_complete.v",
    "rtl/vrp_csr.v",
    "rtl/vrp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "lite_clk",
      "period_ns": 1.8,
      "target_ns": 1.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrp_tb",
    "files": [
      "model/vrp_ref.sv",
      "tb/vrp_tb_pkg.sv",
      "tb/vrp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=streams",
      "+test=ordering",
      "+test=backpressure",
      "+test=resets",
      "+test=csr",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=models"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vrp_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/vrp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_index_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

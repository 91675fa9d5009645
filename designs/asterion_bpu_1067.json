{
  "top": "asterion_bpu",
  "files": [
    "build/1067/rtl/bpu_pkg.sv",
    "build/1067/rtl/bpu_clock_gate.sv",
    "build/1067/rtl/bpu_sram_sp.sv",
    "build/1067/rtl/bpu_sram_1r1w.sv",
    "build/1067/rtl/bpu_link.sv",
    "build/1067/rtl/bpu_pred_buffer.sv",
    "build/1067/rtl/bpu_hash.sv",
    "build/1067/rtl/bpu_direction.sv",
    "build/1067/rtl/bpu_btb.sv",
    "build/1067/rtl/bpu_walk.sv",
    "build/1067/rtl/bpu_inflight.sv",
    "build/1067/rtl/bpu_update.sv",
    "build/1067/rtl/bpu_cfg.sv",
    "build/1067/rtl/asterion_bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "asterion_bpu_tb",
    "files": [
      "build/1067/tb/bpu_tb_pkg.sv",
      "build/1067/model/bpu_model.sv",
      "build/1067/tb/asterion_bpu_tb.sv"
    ],
    "inc": [
      "build/1067/tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=training",
      "+test=latency",
      "+test=inflight",
      "+test=redirects",
      "+test=stale",
      "+test=history",
      "+test=walk_limit",
      "+test=resets",
      "+test=axi",
      "+test=search"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/1067/model/bpu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1067.mk",
    "sdc": [
      "constraints/func_1067.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

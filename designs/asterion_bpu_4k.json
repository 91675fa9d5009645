{
  "top": "asterion_bpu",
  "files": [
    "build/4k/rtl/bpu_pkg.sv",
    "build/4k/rtl/bpu_clock_gate.sv",
    "build/4k/rtl/bpu_sram_sp.sv",
    "build/4k/rtl/bpu_sram_1r1w.sv",
    "build/4k/rtl/bpu_link.sv",
    "build/4k/rtl/bpu_pred_buffer.sv",
    "build/4k/rtl/bpu_hash.sv",
    "build/4k/rtl/bpu_direction.sv",
    "build/4k/rtl/bpu_btb.sv",
    "build/4k/rtl/bpu_walk.sv",
    "build/4k/rtl/bpu_inflight.sv",
    "build/4k/rtl/bpu_update.sv",
    "build/4k/rtl/bpu_cfg.sv",
    "build/4k/rtl/asterion_bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/4k/tb/bpu_tb_pkg.sv",
      "build/4k/model/bpu_model.sv",
      "build/4k/tb/asterion_bpu_tb.sv"
    ],
    "inc": [
      "build/4k/tb"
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
  "model": "build/4k/model/bpu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_4k.mk",
    "sdc": [
      "constraints/func.sdc"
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

{
  "top": "asterion_bpu",
  "files": [
    "build/b1/rtl/bpu_pkg.sv",
    "build/b1/rtl/bpu_clock_gate.sv",
    "build/b1/rtl/bpu_sram_sp.sv",
    "build/b1/rtl/bpu_sram_1r1w.sv",
    "build/b1/rtl/bpu_link.sv",
    "build/b1/rtl/bpu_pred_buffer.sv",
    "build/b1/rtl/bpu_hash.sv",
    "build/b1/rtl/bpu_direction.sv",
    "build/b1/rtl/bpu_btb.sv",
    "build/b1/rtl/bpu_walk.sv",
    "build/b1/rtl/bpu_inflight.sv",
    "build/b1/rtl/bpu_update.sv",
    "build/b1/rtl/bpu_cfg.sv",
    "build/b1/rtl/asterion_bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "asterion_bpu_tb",
    "files": ["build/b1/tb/bpu_tb_pkg.sv", "build/b1/model/bpu_model.sv", "build/b1/tb/asterion_bpu_tb.sv"],
    "inc": ["build/b1/tb"],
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
  "model": "build/b1/model/bpu_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

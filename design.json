{
  "top": "asterion_bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_sram_sp.sv",
    "rtl/bpu_sram_1r1w.sv",
    "rtl/bpu_link.sv",
    "rtl/bpu_pred_buffer.sv",
    "rtl/bpu_hash.sv",
    "rtl/bpu_direction.sv",
    "rtl/bpu_btb.sv",
    "rtl/bpu_walk.sv",
    "rtl/bpu_inflight.sv",
    "rtl/bpu_update.sv",
    "rtl/bpu_cfg.sv",
    "rtl/asterion_bpu.sv"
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
    "files": ["tb/bpu_tb_pkg.sv", "model/bpu_model.sv", "tb/asterion_bpu_tb.sv"],
    "inc": [],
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
  "model": "model/bpu_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

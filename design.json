{
  "top": "art_top",
  "files": [
    "rtl/art_pkg.sv",
    "rtl/art_reset_sync.sv",
    "rtl/art_reset_copy.sv",
    "rtl/art_sync.sv",
    "rtl/art_clock_gate.sv",
    "rtl/art_sram_node.sv",
    "rtl/art_sram_ctx.sv",
    "rtl/art_ring.sv",
    "rtl/art_intake.sv",
    "rtl/art_ctx_store.sv",
    "rtl/art_scheduler.sv",
    "rtl/art_lane.sv",
    "rtl/art_req_xbar.sv",
    "rtl/art_node_write.sv",
    "rtl/art_bank.sv",
    "rtl/art_ret_xbar.sv",
    "rtl/art_fetch.sv",
    "rtl/art_results.sv",
    "rtl/art_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "art_tb",
    "files": ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/art_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bank",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=axi +seed=3",
      "+test=writes +seed=4",
      "+test=ring +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=resets +seed=8",
      "+test=cases +seed=9 +cases=onchip_mixed,offchip_mixed,faults,root_empty,root_invalid,root_outside,workload,bank0,bank7",
      "+test=review +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/art_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/art_top.func.sdc"]},
  "goal": {"figure": "lookup_interval_x1000", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

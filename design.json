{
  "top": "pifo_sched",
  "files": [
    "rtl/pifo_pkg.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/pifo_clock_ctrl.sv",
    "rtl/pifo_rank.sv",
    "rtl/pifo_flowq.sv",
    "rtl/pifo_head.sv",
    "rtl/pifo_sorter.sv",
    "rtl/pifo_elig.sv",
    "rtl/pifo_deq.sv",
    "rtl/pifo_csr.sv",
    "rtl/pifo_ahb.sv",
    "rtl/pifo_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_pifo",
    "files": ["model/pifo_model.sv", "tb/tb_pifo.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=line_one",
      "+test=line_multi",
      "+test=order",
      "+test=review",
      "+test=review2",
      "+test=resets",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pifo_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/pifo_sched.func.sdc"]},
  "goal": {"figure": "bench_deq_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

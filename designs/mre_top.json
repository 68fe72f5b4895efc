{
  "top": "mre_top",
  "files": ["rtl/mre_pkg.sv", "rtl/lib/*.sv", "rtl/mem/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mre_tb",
    "files": ["tb/mre_tb_pkg.sv", "tb/mre_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apb_traffic",
      "+test=police +trace",
      "+test=idle",
      "+test=classes",
      "+test=backpressure",
      "+test=list_reuse",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mre_model.py",
  "macros": ["mre_slice", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/mre_top/config.mk", "sdc": ["constraints/mre_top.func.sdc"]},
  "goal": {"figure": "bench_copies_per_cycle", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": ["SOPC for Real Time Multi-Video Treatments with QoS Requirements, section 4.2"]}
}

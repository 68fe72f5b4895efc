{
  "top": "mre_slice",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/mem/mre_rf_128x64.sv",
    "rtl/mem/mre_ram_128x64.sv",
    "rtl/slice/*.sv"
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
  "bench": {
    "top": "mre_tb",
    "files": [
      "rtl/mem/mre_ram_256x32.sv",
      "rtl/mem/mre_ram_256x64.sv",
      "rtl/top/*.sv",
      "tb/mre_tb_pkg.sv",
      "tb/mre_tb.sv"
    ],
    "instance": "dut.u_slice0",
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
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_slice/config.mk",
    "sdc": [
      "constraints/mre_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

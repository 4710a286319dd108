{
  "top": "ser_engine",
  "files": [
    "rtl/ser_pkg.sv",
    "rtl/ser_clock_gate.sv",
    "rtl/ser_ingress.sv",
    "rtl/ser_lane.sv",
    "rtl/ser_offset.sv",
    "rtl/ser_xbar.sv",
    "rtl/ser_staging.sv",
    "rtl/ser_fixup.sv",
    "rtl/ser_sram_128x64.sv",
    "rtl/ser_bufmem.sv",
    "rtl/ser_drain.sv",
    "rtl/ser_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ser_engine_tb",
    "files": [
      "model/ser_model_pkg.sv",
      "tb/ser_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=encodings",
      "+test=nesting",
      "+test=lengths",
      "+test=backpressure +seed=1",
      "+test=reset",
      "+test=rate128",
      "+test=workload",
      "+test=random +seed=2",
      "+test=limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ser_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ser_engine/settings.tcl",
    "sdc": [
      "constraints/ser_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

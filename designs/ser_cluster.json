{
  "top": "ser_cluster",
  "files": [
    "rtl/ser_pkg.sv",
    "rtl/ser_clock_gate.sv",
    "rtl/ser_sync.sv",
    "rtl/ser_reset_sync.sv",
    "rtl/ser_skid.sv",
    "rtl/ser_ingress.sv",
    "rtl/ser_lane.sv",
    "rtl/ser_offset.sv",
    "rtl/ser_xbar.sv",
    "rtl/ser_staging.sv",
    "rtl/ser_fixup.sv",
    "rtl/ser_sram_128x64.sv",
    "rtl/ser_bufmem.sv",
    "rtl/ser_drain.sv",
    "rtl/ser_engine.sv",
    "rtl/ser_record.sv",
    "rtl/ser_dispatch.sv",
    "rtl/ser_order.sv",
    "rtl/ser_counters.sv",
    "rtl/ser_regs.sv",
    "rtl/ser_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ser_cluster_tb",
    "files": [
      "model/ser_model_pkg.sv",
      "tb/ser_ahb_master.sv",
      "tb/ser_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=queues",
      "+test=lending",
      "+test=stall",
      "+test=backpressure +seed=3",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=rate128",
      "+test=workload",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ser_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "ser_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ser_cluster/settings.tcl",
    "sdc": [
      "constraints/ser_cluster.func.sdc"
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

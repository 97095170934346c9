{
  "top": "rob",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_secded_*.sv",
    "rtl/rob_sram_128x64.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_skid_buffer.sv",
    "rtl/rob_crossbar*.sv",
    "rtl/rob_bank*.sv",
    "rtl/rob_release*.sv",
    "rtl/rob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rob_tb",
    "files": [
      "tb/rob_model_pkg.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lone_domain",
      "+test=latency",
      "+test=bank_rate",
      "+test=merge",
      "+test=inject",
      "+test=config",
      "+test=collisions",
      "+test=reset",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rob_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "rob_bank",
    "rob_release"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob/config.mk",
    "sdc": [
      "constraints/rob.sdc"
    ]
  },
  "goal": {
    "figure": "bench_multi_domain_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rob_release",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_secded_22_16_decode.sv",
    "rtl/rob_secded_14_9_*.sv",
    "rtl/rob_sram_128x64.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_release*.sv"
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
    "sync": true
  },
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/rob_secded_22_16_encode.sv",
      "rtl/rob_secded_15_10_*.sv",
      "rtl/rob_reset_sync.sv",
      "rtl/rob_skid_buffer.sv",
      "rtl/rob_crossbar*.sv",
      "rtl/rob_bank*.sv",
      "rtl/rob.sv",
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
    ],
    "instance": "dut.u_release"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rob_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_release/config.mk",
    "sdc": [
      "constraints/rob_release.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lone_domain_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

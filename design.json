{
  "top": "coloane_red",
  "files": [
    "rtl/coloane_red_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/element_widen.sv",
    "rtl/adder_lane.sv",
    "rtl/result_round.sv",
    "rtl/flit_ingress.sv",
    "rtl/group_table.sv",
    "rtl/config_regs.sv",
    "rtl/forward_ctrl.sv",
    "rtl/accum_bank.sv",
    "rtl/egress_packer.sv",
    "rtl/coloane_red.sv"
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
    "sync": false
  },
  "bench": {
    "top": "coloane_red_tb",
    "files": [
      "tb/coloane_red_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=load25",
      "+test=forward",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=count1",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference/coloane_red_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

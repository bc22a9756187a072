{
  "top": "mykonos_sfb",
  "files": [
    "rtl/sfb_clock_gate.sv",
    "rtl/sfb_reset_sync.sv",
    "rtl/sfb_mult.sv",
    "rtl/sfb_sram_256x32.sv",
    "rtl/sfb_sram_128x64.sv",
    "rtl/sfb_rf_64x64.sv",
    "rtl/sfb_idft_bf2i.sv",
    "rtl/sfb_idft_bf2ii.sv",
    "rtl/sfb_idft_twiddle.sv",
    "rtl/sfb_idft.sv",
    "rtl/sfb_ingress.sv",
    "rtl/sfb_sharpen.sv",
    "rtl/sfb_ppn.sv",
    "rtl/sfb_coef_port.sv",
    "rtl/sfb_commutator.sv",
    "rtl/sfb_egress.sv",
    "rtl/sfb_regs.sv",
    "rtl/mykonos_sfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mykonos_sfb_tb",
    "files": [
      "tb/sfb_tb_pkg.sv",
      "tb/mykonos_sfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sharpen",
      "+test=saturate",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+5",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=framing",
      "+test=commit_race",
      "+test=coef_load",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sfb_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mykonos_sfb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

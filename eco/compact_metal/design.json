{
  "top": "mykonos_sfb",
  "files": [
    "build/compact_metal/rtl/sfb_clock_gate.sv",
    "build/compact_metal/rtl/sfb_reset_sync.sv",
    "build/compact_metal/rtl/sfb_mult.sv",
    "build/compact_metal/rtl/sfb_sram_256x32.sv",
    "build/compact_metal/rtl/sfb_sram_128x64.sv",
    "build/compact_metal/rtl/sfb_rf_64x64.sv",
    "build/compact_metal/rtl/sfb_idft_bf2i.sv",
    "build/compact_metal/rtl/sfb_idft_bf2ii.sv",
    "build/compact_metal/rtl/sfb_idft_twiddle.sv",
    "build/compact_metal/rtl/sfb_idft.sv",
    "build/compact_metal/rtl/sfb_ingress.sv",
    "build/compact_metal/rtl/sfb_sharpen.sv",
    "build/compact_metal/rtl/sfb_ppn.sv",
    "build/compact_metal/rtl/sfb_coef_port.sv",
    "build/compact_metal/rtl/sfb_commutator.sv",
    "build/compact_metal/rtl/sfb_egress.sv",
    "build/compact_metal/rtl/sfb_regs.sv",
    "build/compact_metal/rtl/mykonos_sfb.sv"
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
      "build/compact_metal/tb/sfb_tb_pkg.sv",
      "build/compact_metal/tb/mykonos_sfb_tb.sv"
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
      "+test=random +seed=2",
      "+test=reset_values"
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

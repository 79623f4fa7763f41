{
  "top": "cxb",
  "files": [
    "rtl/cxb_sync.sv",
    "rtl/cxb_reset_sync.sv",
    "rtl/cxb_clock_mux.sv",
    "rtl/cxb_clock_gate.sv",
    "rtl/cxb_register_gate.sv",
    "rtl/cxb_sram_256x128.sv",
    "rtl/cxb_sram_256x64.sv",
    "rtl/cxb_sram_64x256.sv",
    "rtl/cxb_clkgen.sv",
    "rtl/cxb_regs.sv",
    "rtl/cxb_ingress.sv",
    "rtl/cxb_wcomb.sv",
    "rtl/cxb_m2s_credits.sv",
    "rtl/cxb_packer.sv",
    "rtl/cxb_unpacker.sv",
    "rtl/cxb_rob.sv",
    "rtl/cxb_egress.sv",
    "rtl/cxb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_root_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cxb_tb",
    "files": [
      "tb/cxb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/random_s1_stim.hex",
      "tests/cases/random_s1_expect.hex"
    ],
    "seconds": 5,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency+read_pair",
      "+test=random +seed=1",
      "+test=reset_root+reset_slip+reset_slip_burst",
      "+test=reset_half",
      "+test=reset_qtr",
      "+test=malformed",
      "+test=flow",
      "+test=divsync",
      "+test=regs",
      "+test=hazard",
      "+test=ready"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cxb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cxb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

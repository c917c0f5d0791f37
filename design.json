{
  "top": "pimc",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/pimc_sync.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_ram.sv",
    "rtl/pimc_buffer.sv",
    "rtl/pimc_farrow.sv",
    "rtl/pimc_basis.sv",
    "rtl/pimc_branch_copy.sv",
    "rtl/pimc_branch_select.sv",
    "rtl/pimc_fir.sv",
    "rtl/pimc_nlms.sv",
    "rtl/pimc_rate.sv",
    "rtl/pimc_csr.sv",
    "rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=startup",
      "+test=lead",
      "+test=rate",
      "+test=ratio",
      "+test=saturation",
      "+test=lowpower",
      "+test=reset_core",
      "+test=freeze",
      "+test=csr_reset",
      "+test=core_reset_csr",
      "+test=freeze_directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/pimc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "bse",
  "files": [
    "rtl/bse_pkg.sv",
    "rtl/bse_clock_gate.sv",
    "rtl/bse_sync.sv",
    "rtl/bse_reset_sync.sv",
    "rtl/bse_sram_256x128.sv",
    "rtl/bse_sram_256x64.sv",
    "rtl/bse_ingest.sv",
    "rtl/bse_lane.sv",
    "rtl/bse_fetch.sv",
    "rtl/bse_store.sv",
    "rtl/bse_reciprocal.sv",
    "rtl/bse_sinr.sv",
    "rtl/bse_select.sv",
    "rtl/bse_writer.sv",
    "rtl/bse_registers.sv",
    "rtl/bse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bse_tb",
    "files": [
      "tb/bse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=scale",
      "+test=commit",
      "+test=errors",
      "+test=small",
      "+test=resets",
      "+test=test_mode",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bse_func.sdc"
    ]
  },
  "goal": {
    "figure": "subband_cycle_excess",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

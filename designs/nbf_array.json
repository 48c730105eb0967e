{
  "top": "nbf_array",
  "files": [
    "rtl/common/nbf_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nbf_array_tb",
    "files": [
      "tb/nbf_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/empty_head"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=short_jobs",
      "+test=one_match",
      "+test=jobs300",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=ahb_errors",
      "+test=pause",
      "+test=backpressure",
      "+test=random",
      "+test=table_readback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbf_model.py",
  "macros": [
    "fakeram_256x128",
    "nbf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nbf_array.func.sdc"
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

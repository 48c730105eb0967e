{
  "top": "nbf_tile",
  "files": [
    "rtl/common/nbf_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nbf_array_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/nbf_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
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
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbf_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nbf_tile.func.sdc"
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

{
  "top": "cdm_tile",
  "files": [
    "rtl/lib/cdm_clock_gate.sv",
    "rtl/tile/cdm_tile_mul.sv",
    "rtl/tile/cdm_tile_normalize.sv",
    "rtl/tile/cdm_tile_div.sv",
    "rtl/tile/cdm_tile_sqrt.sv",
    "rtl/tile/cdm_tile_delay.sv",
    "rtl/tile/cdm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3529,
      "target_ns": 7.3529
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cdm_tile_tb",
    "files": [
      "tb/cdm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=random",
      "+test=parallel",
      "+test=near_parallel",
      "+test=crossing",
      "+test=touching",
      "+test=degenerate",
      "+test=full_range",
      "+test=poses",
      "+test=credits",
      "+test=reset",
      "+test=workload",
      "+test=margin"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdm_model/tile.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdm_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

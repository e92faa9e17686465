{
  "top": "ofe_tile",
  "files": [
    "rtl/ofe_lane_pkg.sv",
    "rtl/ofe_tile_pkg.sv",
    "rtl/ofe_clk_gate.sv",
    "rtl/ofe_rsqrt.sv",
    "rtl/ofe_lane.sv",
    "rtl/ofe_halo.sv",
    "rtl/ofe_tile_chain.sv",
    "rtl/ofe_tile_seq.sv",
    "rtl/ofe_tile_feed.sv",
    "rtl/ofe_tile_back.sv",
    "rtl/ofe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.694,
      "target_ns": 0.694
    }
  ],
  "reset": {
    "port": "rst_w_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "ofe_tile_tb",
    "files": [
      "rtl/ofe_sram_256x256.sv",
      "tb/macros/fakeram7_256x256.sv",
      "tb/tile/ofe_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_mixed",
      "tests/cases/tile_ties"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=iterate +case=tile_mixed +tile=5",
      "+test=iterate +case=tile_mixed +tile=0",
      "+test=iterate +case=tile_mixed +tile=11",
      "+test=iterate +case=tile_ties +tile=6 +macro=1 +seed=2",
      "+test=narrow +case=tile_mixed +tile=5 +seed=3",
      "+test=reset +case=tile_mixed +tile=0 +macro=1 +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofe_tile/config.mk",
    "sdc": [
      "constraints/ofe_tile.func.sdc",
      "constraints/ofe_tile.shift.sdc"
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

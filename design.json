{
  "top": "ofe_top",
  "files": [
    "rtl/ofe_lane_pkg.sv",
    "rtl/ofe_tile_pkg.sv",
    "rtl/ofe_axil_regs.sv",
    "rtl/ofe_clk_gate.sv",
    "rtl/ofe_event_hold.sv",
    "rtl/ofe_frame_buf.sv",
    "rtl/ofe_halo.sv",
    "rtl/ofe_isp_rx.sv",
    "rtl/ofe_lane.sv",
    "rtl/ofe_npu_tx.sv",
    "rtl/ofe_reset_ctrl.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_rsqrt.sv",
    "rtl/ofe_seq.sv",
    "rtl/ofe_sram_256x256.sv",
    "rtl/ofe_sram_256x64.sv",
    "rtl/ofe_sync.sv",
    "rtl/ofe_tile.sv",
    "rtl/ofe_tile_back.sv",
    "rtl/ofe_tile_chain.sv",
    "rtl/ofe_tile_feed.sv",
    "rtl/ofe_tile_seq.sv",
    "rtl/ofe_top.sv",
    "rtl/ofe_warp.sv",
    "rtl/ofe_warp_delay.sv",
    "rtl/ofe_warp_fetch.sv",
    "rtl/ofe_warp_interp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.694,
      "target_ns": 0.694
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.388,
      "target_ns": 1.388
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=stalls",
      "+test=edges",
      "+test=core_reset_isp",
      "+test=core_reset_npu",
      "+test=core_reset_job",
      "+test=cfg_reset_axi",
      "+test=cfg_reset_job"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "ofe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofe_top/config.mk",
    "sdc": [
      "constraints/ofe_top.func.sdc",
      "constraints/ofe_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

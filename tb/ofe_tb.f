rtl/ofe_lane_pkg.sv
rtl/ofe_tile_pkg.sv
rtl/ofe_axil_regs.sv
rtl/ofe_clk_gate.sv
rtl/ofe_event_hold.sv
rtl/ofe_frame_buf.sv
rtl/ofe_halo.sv
rtl/ofe_isp_rx.sv
rtl/ofe_lane.sv
rtl/ofe_npu_tx.sv
rtl/ofe_reset_ctrl.sv
rtl/ofe_reset_sync.sv
rtl/ofe_rsqrt.sv
rtl/ofe_seq.sv
rtl/ofe_sram_256x256.sv
rtl/ofe_sram_256x64.sv
rtl/ofe_sync.sv
rtl/ofe_tile.sv
rtl/ofe_tile_back.sv
rtl/ofe_tile_chain.sv
rtl/ofe_tile_feed.sv
rtl/ofe_tile_seq.sv
rtl/ofe_top.sv
rtl/ofe_warp.sv
rtl/ofe_warp_delay.sv
rtl/ofe_warp_fetch.sv
rtl/ofe_warp_interp.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tb/macros/fakeram7_256x256.sv
tb/macros/fakeram_256x64.sv
tb/ofe_tb.sv

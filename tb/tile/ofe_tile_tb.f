rtl/ofe_lane_pkg.sv
rtl/ofe_tile_pkg.sv
rtl/ofe_clk_gate.sv
rtl/ofe_rsqrt.sv
rtl/ofe_lane.sv
rtl/ofe_halo.sv
rtl/ofe_tile_chain.sv
rtl/ofe_tile_seq.sv
rtl/ofe_tile_feed.sv
rtl/ofe_tile_back.sv
rtl/ofe_tile.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
rtl/ofe_sram_256x256.sv
tb/macros/fakeram7_256x256.sv
tb/tile/ofe_tile_tb.sv

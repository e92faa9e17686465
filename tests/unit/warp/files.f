rtl/ofe_clk_gate.sv
rtl/ofe_warp_delay.sv
rtl/ofe_warp_fetch.sv
rtl/ofe_warp_interp.sv
rtl/ofe_warp.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tests/unit/warp/tb_ofe_warp.sv

rtl/ofe_lane_pkg.sv
rtl/ofe_clk_gate.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
rtl/ofe_rsqrt.sv
rtl/ofe_lane.sv
tests/unit/lane/tb_lane.sv

# Crowfoot-OFE top level: limits from the specification
kind = "block"
kit = "asap7"

# twice the estimate of 25,000 cells outside the tiles
cells = 50000

# the top's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.5

# signals up to M7, supply grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks, synchronous at 2:1
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.388
uncertainty_ns = [0.008, 0.020]

# scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# ISP pixel stream
[[timing.port]]
name = "isp_*"
modes = ["func"]
input_ns = [0.0, 0.310]

# NPU flow stream
[[timing.port]]
name = "npu_*"
modes = ["func"]
output_ns = [0.0, 0.310]

# AXI4-Lite registers
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# SRAM power for the static drop: the specification estimates 4 mW for each 256x256 macro and
# 1.5 mW for each 256x64 macro. The kit's views already give each instance about 4.0 mW at the
# workload, at or above those estimates, so no macro power is added to them.

# array throughput
[[goal]]
figure = "bench_iteration_cycles"
max = 600

[[goal]]
figure = "bench_warp_cycles"
max = 6400

# outline fixed at RTL freeze: 1,161.2 x 209.5 um, from the tile's outline at 64% utilization
[[goal]]
figure = "die_area_um2"
max = 243300

# Crowfoot-OFE tile: limits from the specification
kind = "block"
kit = "asap7"

# twice the estimate of 26,000 cells
cells = 52000

# the tile's share of the 3% static drop per rail
[limits]
ir_drop_pct = 0.5

# tile routes and straps on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# functional clock, 1.44 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.020]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# outline fixed at RTL freeze: 82 x 112.6 um, from 64% utilization
[[goal]]
figure = "die_area_um2"
max = 9234

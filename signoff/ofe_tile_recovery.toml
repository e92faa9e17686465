# ofe_tile of release 1.2: the tile of release 1.1 after power recovery on its final layout. The
# netlist to compare is the tile's synthesis, and the layout is the recovery stage's.
include = "signoff/ofe_tile.limits.toml"
design = "designs/ofe_tile.json"

[files]
synth = "build/ofe_tile/1_synth.v"
def = "build/ofe_tile_recovery/6_final.def"
gds = "build/ofe_tile_recovery/6_final.gds"

# Only sizes, thresholds and hold delay cells may change; every other cell stays where it stands
[frozen]
start = "build/ofe_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "release 1.2 recovers power on the routed layout of release 1.1 without changing its function"
# Hold delay cells that the recovery stage removed, where the hold slack of their loads allowed it
# (build/ofe_tile_recovery/5_3_eco.rpt lists them)
except = [
  "hold41389", "hold42237", "rebuffer43846",
]

# Goals on power and on the frozen figures. Power: release 1.1's 28.264 mW less about 0.2 mW, what
# the threshold swaps give where slack allows. The clock tree, clock gates and register clock pins
# (9.3 mW) and the port paths stay, and leakage is 0.1 mW at the typical corner (Power by class
# before recovery). No cell may move and none may be added; the removed cells are the delay cells
# that the except list names.
[[goal]]
figure = "power_mw"
max = 28.1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 3

# A threshold swap changes a cell's master and nothing else, and sign-off counts it as a resized
# cell. The stage swaps only its candidates, each at most once: the cells outside the clock network,
# the registers, XOR2 and XNOR2 and the port paths, 17,029 of them on release 1.1's layout
# (build/ofe_tile_recovery/5_3_eco.rpt, line 'threshold: N candidates').
[[goal]]
figure = "cells_resized"
max = 17029

# The stage routes again only the nets that a removed delay cell joins: its input net takes over
# the loads of its output net, and sign-off counts both as rerouted. No other net may change.
[[goal]]
figure = "rerouted_beyond_removals"
value = "nets_rerouted - 2 * cells_removed"
max = 0
[[mode]]
name = "func"
sdc = ["constraints/ofe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_tile.shift.sdc"]

# Scan flops are swapped in and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_e_o*", "scan_w_o*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Macro read data: derated clock-to-output of the early-clocked state macros
[[timing.port]]
name = "mem*_rd*"
input_ns = [0.096, 0.279]
driver = "BUFx4_ASAP7_75t_L"

# Macro write data, shared by both macros of the pair
[[timing.port]]
name = "mem_wd*"
output_ns = [0.005, 0.185]
load_ff = 35

# Macro address and enables
[[timing.port]]
name = "mem*"
output_ns = [0.005, 0.185]
load_ff = 20

# Tile index, tied at the top
[[timing.port]]
name = "tile_id*"
modes = ["func"]
input_ns = [0.0, 0.354]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tile_id*"
modes = ["shift"]
input_ns = [0.0, 2.507]
driver = "BUFx4_ASAP7_75t_L"

# Tile links: the neighbour's register on the other side of the channel, with
# the 70 ps hold margin of the links taken from the minimum input delay
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.045, 0.354]
output_ns = [-0.025, 0.354]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.045, 2.507]
output_ns = [-0.025, 2.507]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# ofe_top of release 1.2: the changed top of release 1.1 after power recovery on its final layout,
# with the recovered tile in place of the released one. The RTL and bench are those of release 1.1
# (build/eco/src), the netlist to compare is the patched RTL's synthesis, and the layout is the
# recovery stage's.
include = ["signoff/ofe_top.limits.toml", "signoff/ofe_top.bumps.toml"]
design = "build/eco/design.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ofe_top_eco/1_synth.v"
def = "build/ofe_top_recovery/6_final.def"
gds = "build/ofe_top_recovery/6_final.gds"

# Only sizes, thresholds and hold delay cells may change; every other cell stays where it stands,
# and the supply grid above the signals is untouched
[frozen]
start = "build/ofe_top_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
layers = ["M8", "V8", "M9"]
reason = "release 1.2 recovers power on the routed layout of release 1.1 without changing its function"
# Hold delay cells that the recovery stage removed (build/ofe_top_recovery/5_3_eco.rpt lists them);
# at the top the stage keeps them all
except = [
]

# Goals on power and on the frozen figures. Power: twelve tiles at the recovered tile's figure and
# the top's own cells, about 2.5 mW under release 1.1's 498.6 mW. The SRAMs (147.7 mW), the clock
# network and the port paths stay, and the top's own logic draws 3.3 mW (Power by class before
# recovery). No cell may move, be added or be removed.
[[goal]]
figure = "power_mw"
max = 496.5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# A threshold swap changes a cell's master and nothing else, and sign-off counts it as a resized
# cell. The stage swaps only its candidates, each at most once: the cells outside the clock network,
# the registers, XOR2 and XNOR2 and the port paths, 6,381 of them on the changed top's layout
# (build/ofe_top_recovery/5_3_eco.rpt, line 'threshold: N candidates').
[[goal]]
figure = "cells_resized"
max = 6381

# The stage routes again only the nets that a removed delay cell joins: its input net takes over
# the loads of its output net, and sign-off counts both as rerouted. No other net may change.
[[goal]]
figure = "rerouted_beyond_removals"
value = "nets_rerouted - 2 * cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/ofe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "ofe_tile"
lef = "views/ofe_tile_recovery/ofe_tile.lef"
gds = "build/ofe_tile_recovery/6_final.gds"
lib = { slow = "views/ofe_tile_recovery/ofe_tile_slow.lib", fast = "views/ofe_tile_recovery/ofe_tile_fast.lib", typical = "views/ofe_tile_recovery/ofe_tile_typical.lib" }
report = "build/signoff/ofe_tile_recovery/report.json"

# Scan flops are swapped in and stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*", "scan_cfg_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Stream handshakes that the locked entries do not cover
[[timing.port]]
name = "npu_ready"
modes = ["func"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = "isp_ready"
modes = ["func"]
output_ns = [0.0, 0.310]

# Interrupt, timed as the AXI4-Lite outputs of the same block
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.600]

# Scan ports are static in the functional mode; a budget keeps them timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# Tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Resets enter through two-flop synchronisers of their own clock
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets, asserted and released through two-flop synchronisers"

# Committed views of the recovered tile, against those that make views writes from its layout
[[rebuilt]]
committed = "views/ofe_tile_recovery/ofe_tile.lef"
built = "build/ofe_tile_recovery/7_views/ofe_tile.lef"

[[rebuilt]]
committed = "views/ofe_tile_recovery/ofe_tile_slow.lib"
built = "build/ofe_tile_recovery/7_views/ofe_tile_slow.lib"

[[rebuilt]]
committed = "views/ofe_tile_recovery/ofe_tile_fast.lib"
built = "build/ofe_tile_recovery/7_views/ofe_tile_fast.lib"

[[rebuilt]]
committed = "views/ofe_tile_recovery/ofe_tile_typical.lib"
built = "build/ofe_tile_recovery/7_views/ofe_tile_typical.lib"

# AXI4-Lite inputs that the register file has no use for
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot",
         "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
         "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
         "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word addressed, the protection bits are ignored, and no writable register is wider than 16 bits (JOB_CYCLES is read-only), so the upper data bytes and their strobes are never read"

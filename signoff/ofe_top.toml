include = ["signoff/ofe_top.limits.toml", "signoff/ofe_top.bumps.toml"]
design = "design.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ofe_top/1_synth.v"
def = "build/ofe_top/6_final.def"
gds = "build/ofe_top/6_final.gds"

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
lef = "views/ofe_tile.lef"
gds = "build/ofe_tile/6_final.gds"
lib = { slow = "views/ofe_tile_slow.lib", fast = "views/ofe_tile_fast.lib", typical = "views/ofe_tile_typical.lib" }
report = "build/signoff/ofe_tile/report.json"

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

[[rebuilt]]
committed = "signoff/ofe_top.bumps.toml"
built = "build/ofe_top/ofe_top.bumps.toml"

# Committed views of the tile, against those that make views writes from the tile's layout
[[rebuilt]]
committed = "views/ofe_tile.lef"
built = "build/ofe_tile/7_views/ofe_tile.lef"

[[rebuilt]]
committed = "views/ofe_tile_slow.lib"
built = "build/ofe_tile/7_views/ofe_tile_slow.lib"

[[rebuilt]]
committed = "views/ofe_tile_fast.lib"
built = "build/ofe_tile/7_views/ofe_tile_fast.lib"

[[rebuilt]]
committed = "views/ofe_tile_typical.lib"
built = "build/ofe_tile/7_views/ofe_tile_typical.lib"

# Pin order of the stream edges, against the one that the top's floorplan writes
[[rebuilt]]
committed = "views/ofe_top.pins.csv"
built = "build/ofe_top/ofe_top.pins.csv"

# AXI4-Lite inputs that the register file has no use for
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot",
         "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
         "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
         "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word addressed, the protection bits are ignored, and no register is wider than 16 bits, so the upper data bytes and their strobes are never read"

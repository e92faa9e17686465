# ofe_top of release 1.1: the released top after the engineering change that adds JOB_CYCLES.
# The RTL and bench are the released ones with the patches of eco/ applied (build/eco/src), the
# netlist to compare is the patched RTL's synthesis, and the layout is the change stage's, which
# starts from the released top's final layout.
include = ["signoff/ofe_top.limits.toml", "signoff/ofe_top.bumps.toml"]
design = "build/eco/design.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ofe_top_eco/1_synth.v"
def = "build/ofe_top_eco/6_final.def"
gds = "build/ofe_top_eco/6_final.gds"

# The change may touch only what the new logic needs; everything else stays as the released top
# left it
[frozen]
start = "build/ofe_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "release 1.1 is a functional change made on the routed layout of release 1.0"
# What the change had to touch, each with its reason:
except = [
  # The clock tree's new sinks: the job timer's 33 registers on clk_core, and the register block's
  # 32 copies of the count on clk_cfg, hung on existing leaves of their clocks
  "u_job_timer.*", "u_regs.job_cycles_q*",
  # Gates of the released read-data, response and START logic that drive nothing once the patched
  # cones feed those registers, a hold delay cell among them, removed by the change stage's sweep
  # (build/ofe_top_eco/5_3_eco.rpt lists them)
  "rebuffer8072", "rebuffer680", "rebuffer8628", "rebuffer8625", "rebuffer8621", "rebuffer8623", "_36191_", "_36192_",
  "_36193_", "_36195_", "_36197_", "_36198_", "_36199_", "_36200_", "_36201_", "_36202_",
  "_36205_", "_36206_", "_36207_", "_36208_", "_36209_", "_36212_", "_36213_", "_36214_",
  "_36215_", "_36216_", "_36217_", "_36218_", "_36221_", "_36222_", "_36223_", "_36224_",
  "_36225_", "_36226_", "_36227_", "_36238_", "_36239_", "_36240_", "_36241_", "_36242_",
  "_36243_", "_36244_", "_36245_", "_36246_", "_36256_", "_36257_", "_36258_", "_36263_",
  "_36264_", "_36265_", "_36266_", "_36267_", "_36268_", "_36269_", "_36270_", "_36271_",
  "_36272_", "_36273_", "_36274_", "_36398_", "_36399_", "_36400_", "_36401_", "_36437_",
  "_36438_", "_36439_", "_36440_", "_36442_", "_36445_", "_36447_", "_36451_", "_36452_",
  "_36456_", "_36457_", "_36458_", "_36459_", "_36460_", "_36464_", "_36465_", "_36469_",
  "_36470_", "_36474_", "_36475_", "_36479_", "_36480_", "_36481_", "_36482_", "_36483_",
  "_36484_", "_36485_", "_36486_", "_36487_", "_36488_", "_36489_", "_36490_", "_36491_",
  "_36492_", "_36493_", "_36494_", "_36495_", "_36496_", "_36511_", "_36512_", "_36513_",
  "_36514_", "_36520_", "_36521_", "_45199_", "_45200_", "hold32798",
]

# Goals on the frozen figures. No released cell may move. The change may add at most what the
# patched synthesis says it needs, 469 cells (65 new registers and 404 cells of their and the changed
# registers' cones), times the 2.050 cells that the released top's layout holds for each synthesized
# cell (35,155 for 17,151), with its clock buffers, hold cells and repair: 962. The release record
# derives the bound again from the build and fails if it differs. The rerouted nets are recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 962

[[goal]]
figure = "nets_rerouted"
min = 0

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

# AXI4-Lite inputs that the register file has no use for
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot",
         "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
         "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
         "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word addressed, the protection bits are ignored, and no writable register is wider than 16 bits (JOB_CYCLES is read-only), so the upper data bytes and their strobes are never read"

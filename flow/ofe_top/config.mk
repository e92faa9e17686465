# ofe_top settings

# Synthesis
# The tile is a hardened block, read from its own RTL for its ports only.
export DESIGN = ofe_top
RTL_FILES ?= rtl/ofe_lane_pkg.sv rtl/ofe_tile_pkg.sv rtl/ofe_clk_gate.sv rtl/ofe_sync.sv \
  rtl/ofe_reset_sync.sv rtl/ofe_reset_ctrl.sv rtl/ofe_event_hold.sv rtl/ofe_axil_regs.sv \
  rtl/ofe_seq.sv rtl/ofe_isp_rx.sv rtl/ofe_sram_256x64.sv rtl/ofe_sram_256x256.sv \
  rtl/ofe_frame_buf.sv rtl/ofe_warp_delay.sv rtl/ofe_warp_fetch.sv rtl/ofe_warp_interp.sv \
  rtl/ofe_warp.sv rtl/ofe_npu_tx.sv rtl/ofe_tile.sv rtl/ofe_top.sv
export RTL_FILES
export RESET_INPUTS = rst_core_n rst_cfg_n
export SDC_FUNC = constraints/ofe_top.func.sdc
export SDC_SHIFT = constraints/ofe_top.shift.sdc
export BLACKBOXES = ofe_tile

# Views of the tile and the SRAMs. The SRAMs have a typical view only, which serves both corners.
TILE_VIEWS ?= views
SRAM_LIBS = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib
export MACRO_LIBS_SLOW = $(TILE_VIEWS)/ofe_tile_slow.lib $(SRAM_LIBS)
export MACRO_LIBS_FAST = $(TILE_VIEWS)/ofe_tile_fast.lib $(SRAM_LIBS)
export MACRO_LEFS = $(TILE_VIEWS)/ofe_tile.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Floorplan
# Twelve tiles in a row along the south edge under their state macro pairs, an 8 um strip of rows
# between the two rows, and the west end with the frame macros and the top's logic. Every size
# follows from the outlines in the LEF views, so the die is derived here from them.
export TILE_MASTER = ofe_tile
export TILE_COUNT = 12
export STATE_MACRO = fakeram7_256x256
export FRAME_MACRO = fakeram_256x64
export FIRST_FRAME_MACROS = *g_first*
export SECOND_FRAME_MACROS = *g_second*
export TILE_CHANNEL = 4
export PIN_CHANNEL = 15.5
export STRIP_HEIGHT = 8
export WEST_END_WIDTH = 120
export REGISTER_BAND = 15
export WARP_CHANNEL = 20
export INTAKE_CHANNEL = 16
export CORE_MARGIN = 2.16
export ROW_HALO = 2
export MACRO_GAP = 0.12
export DIE_AREA := $(shell tclsh flow/ofe_top/geometry.tcl die)
export CORE_AREA := $(shell tclsh flow/ofe_top/geometry.tcl core)
export PLACE_BLOCKAGES := $(shell tclsh flow/ofe_top/geometry.tcl blockages)
export FLOORPLAN_TCL = flow/ofe_top/floorplan.tcl
FLOORPLAN_HOOKS = flow/ofe_top/geometry.tcl flow/ofe_top/macros.tcl flow/ofe_top/pins.tcl
LEVEL_VARS = TILE_MASTER TILE_COUNT STATE_MACRO FRAME_MACRO FIRST_FRAME_MACROS SECOND_FRAME_MACROS \
  TILE_CHANNEL PIN_CHANNEL STRIP_HEIGHT WEST_END_WIDTH REGISTER_BAND WARP_CHANNEL INTAKE_CHANNEL \
  CORE_MARGIN ROW_HALO MACRO_GAP BUMP_PITCH BUMP_PAD SUPPLY_VOLTAGE

# The die follows from the tile, so the cells fill only a small share of the rows in the west end
# and the strip. The figure is that of the first placed netlist with scan flops and taps.
export UTILIZATION = 17

# Pins: ISP stream on the north edge and NPU stream on the south edge, both over the west end,
# everything else on the west edge
export PIN_SIDES = ^isp_:N:M5 ^npu_:S:M5 .:W:M4
export PIN_TWINS =
export PIN_MIDDLE =

# Macro orientations in DEF's names: mirroring only, never a turn. The left state macro of a pair
# is turned by 180 degrees (S) and the right one mirrored about x (FS). The second-frame columns
# face each other, the west one mirrored about y (FN).
export MACRO_ORIENT = u_tile:N u_state0:S u_state1:FS g_first:N g_second:FN,N

# Taps get no halo of their own: the floorplan cuts the rows around the macros and keeps the
# strip's rows whole between the tiles and the state macros.
export MACRO_HALO = 0

# Power grid
# The grid is fed from the SoC's bumps over the block: each rail has a bump every 50 um in both
# directions, on a 16 um pad, and the rails are offset by half a pitch.
export PDN_TCL = flow/ofe_top/pdn.tcl
PDN_HOOKS = flow/ofe_top/bumps.tcl
export TOP_SUPPLY_LAYER = M9
export BUMP_PITCH = 50
export BUMP_PAD = 16
export SUPPLY_VOLTAGE = 0.7

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Layout views for the GDS: the routed tile, and no layout for the kit's SRAMs, which have none
export MACRO_GDS = build/ofe_tile/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# Scan: eight clk_core chains and one clk_cfg chain
# Each clk_core chain enters tile 0 straight from scan_in, runs east and back through every tile, and
# ends in the top's own flops between tile 0's westbound output and scan_out. The clk_cfg chain holds
# the register block's flops alone.
export SCAN_ENABLE = scan_en
export SCAN_SEGMENTS = $(foreach i,0 1 2 3 4 5 6 7,g_tile[0].u_tile/scan_w_o[$(i)]:scan_out[$(i)]) \
  scan_cfg_in:scan_cfg_out

# The top stitches with its own script, which gives each segment the flops of its clock alone
PLACE_SCRIPT = flow/ofe_top/place.tcl
PLACE_HOOKS = flow/ofe_top/stitch.tcl
export SCAN_CLOCKS = $(foreach i,0 1 2 3 4 5 6 7,clk_core) clk_cfg
PLACE_LEVEL_VARS = SCAN_CLOCKS

# Clock tree
# The clk_core trunk, the state macros' chains and the matched branches of the west end and of
# clk_cfg are built by script. Repeaters are the largest SLVT buffer, at most 130 um apart on
# 0.16 um M6 and M7, because a buffer's input capacitance varies less than an inverter's and so
# spreads a register's early and late arrival less. Each macro pair leads its tile's registers by
# 60 to 100 ps at the slow corner, so that the macros' 50 ps input hold needs no delay cells.
CTS_SCRIPT = flow/ofe_top/cts.tcl
CTS_HOOKS = flow/ofe_top/clock_trunk.tcl flow/ofe_top/scan_order.tcl $(PNR_HOOKS)
export CLOCK_REPEATER = BUFx16f_ASAP7_75t_SL
export CLOCK_REPEATER_SPACING = 130
export CLOCK_MACRO_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_BRANCH_BUFFER = BUFx12f_ASAP7_75t_SL
export MACRO_CLOCK_LEAD_MIN = 60
export MACRO_CLOCK_LEAD_MAX = 100
# Scan reorder after the tree: leaves are taken in bins of this many ps of clock arrival
export SCAN_ORDER_BIN = 8
CTS_LEVEL_VARS = SCAN_ORDER_BIN CLOCK_REPEATER CLOCK_REPEATER_SPACING CLOCK_MACRO_BUFFER CLOCK_BRANCH_BUFFER MACRO_CLOCK_LEAD_MIN MACRO_CLOCK_LEAD_MAX

# Placement
# Test mode stays held at 0: it switches the reset synchronisers' bypass, and the raw reset paths
# that it opens are real only in scan test, at the shift period.
export FLOW_FREE_PORTS = scan_en
export PLACE_DENSITY = 0.60
export SETUP_MARGIN = 10

# Engineering change after routing
# Sign-off's extraction puts about 12% more delay on the clk_cfg and clk_core trees at the fast
# corner than the flow's, and the port inputs' hold, counted from one reference register's early
# arrival to the capturing register's late one, gets no common-path credit for it: on the AXI4-Lite
# inputs sign-off read 9.9 ps less hold than the flow (-0.8 ps against +9.1 ps). The change pads
# every path under 15 ps of hold in the flow, which leaves those inputs about 5 ps at sign-off.
export ECO_HOLD_MARGIN = 15

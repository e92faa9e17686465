# ofe_top settings

# Synthesis
# The tile is a hardened block, read from its own RTL for its ports only.
export DESIGN = ofe_top
RTL_FILES ?= rtl/ofe_lane_pkg.sv rtl/ofe_tile_pkg.sv rtl/ofe_clk_gate.sv rtl/ofe_sync.sv \
  rtl/ofe_reset_sync.sv rtl/ofe_reset_ctrl.sv rtl/ofe_event_hold.sv rtl/ofe_axil_regs.sv rtl/ofe_seq.sv \
  rtl/ofe_isp_rx.sv rtl/ofe_sram_256x64.sv rtl/ofe_sram_256x256.sv rtl/ofe_frame_buf.sv \
  rtl/ofe_warp_fetch.sv rtl/ofe_warp_interp.sv rtl/ofe_warp.sv rtl/ofe_npu_tx.sv rtl/ofe_tile.sv \
  rtl/ofe_top.sv
export RTL_FILES
export RESET_INPUTS = rst_core_n rst_cfg_n
export SDC_FUNC = constraints/ofe_top.func.sdc
export SDC_SHIFT = constraints/ofe_top.shift.sdc
export BLACKBOXES = ofe_tile

# Views of the tile and the SRAMs. The SRAMs have a typical view only, which serves both corners.
TILE_VIEWS ?= views
export MACRO_LIBS_SLOW = $(TILE_VIEWS)/ofe_tile_slow.lib $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib
export MACRO_LIBS_FAST = $(TILE_VIEWS)/ofe_tile_fast.lib $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib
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
export DIE_AREA := $(shell tclsh flow/ofe_top/geometry.tcl die)
export CORE_AREA := $(shell tclsh flow/ofe_top/geometry.tcl core)
export FLOORPLAN_TCL = flow/ofe_top/floorplan.tcl

# Taps get no halo of their own: the floorplan cuts the rows around the macros and keeps the
# strip's rows whole between the tiles and the state macros.
export MACRO_HALO = 0

# Power grid
export PDN_TCL = flow/ofe_top/pdn.tcl
export TOP_SUPPLY_LAYER = M9

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export FLOW_FREE_PORTS = scan_en test_mode
export PLACE_DENSITY = 0.60
export SETUP_MARGIN = 10

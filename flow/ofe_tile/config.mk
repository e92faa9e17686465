# ofe_tile settings

# Synthesis
export DESIGN = ofe_tile
RTL_FILES ?= rtl/ofe_lane_pkg.sv rtl/ofe_tile_pkg.sv rtl/ofe_clk_gate.sv rtl/ofe_tile_seq.sv \
  rtl/ofe_tile_chain.sv rtl/ofe_tile_feed.sv rtl/ofe_tile_back.sv rtl/ofe_rsqrt.sv rtl/ofe_lane.sv \
  rtl/ofe_halo.sv rtl/ofe_tile.sv
export RTL_FILES
export RESET_INPUTS = rst_w_n
export SDC_FUNC = constraints/ofe_tile.func.sdc
export BLACKBOXES =
export MACRO_LIBS_SLOW =
export MACRO_LIBS_FAST =
export MACRO_LEFS =

# Floorplan
# Width is the 86 um tile pitch less the 4 um channel. The netlist of 6,780 flops takes 5,767 um2
# with scan flops and taps, so 413 rows give 64% utilization.
export DIE_AREA = 0 0 82 112.6
export CORE_AREA = 0.54 0.54 81.432 112.05
export UTILIZATION = 64
export FLOORPLAN_TCL = flow/ofe_tile/pins.tcl

# Link pins on M4 at the west and east edges, each east pin level with its west twin, and the
# macro ports, clock and static inputs on M3 and M5 along the north edge with the clock in the middle
export PIN_SIDES = _w_[ion]:W:M4 _e_[ion]:E:M4 .:N:M3,M5
export PIN_TWINS = _w_i:_e_o _w_o:_e_i _w_n:_e_n
export PIN_MIDDLE = clk_core
export PLACE_BLOCKAGES =
export MACRO_ORIENT =

# Power grid
# Straps repeat every 5.4 um from 1.5 um into the core. That leaves the middle of the north edge
# free for the clock pin.
export PDN_TCL = flow/ofe_tile/pdn.tcl
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_SPACING = 0.072
export PDN_STRAP_PITCH = 5.4
export PDN_STRAP_OFFSET = 1.5
LEVEL_VARS = PDN_STRAP_WIDTH PDN_STRAP_SPACING PDN_STRAP_PITCH PDN_STRAP_OFFSET
export TOP_SUPPLY_LAYER = M5

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Scan: eight eastbound segments and eight westbound, each from its input port to its output port
export SCAN_ENABLE = scan_en
export SCAN_SEGMENTS = $(foreach i,0 1 2 3 4 5 6 7,scan_w_i[$(i)]:scan_e_o[$(i)] scan_e_i[$(i)]:scan_w_o[$(i)])

# Placement
export FLOW_FREE_PORTS = scan_en test_mode
export PLACE_DENSITY = 0.70
export SETUP_MARGIN = 10

# Clock tree
# The tree is built of SLVT buffers, which the setup repair otherwise keeps out. With LVT ones it
# took 205 to 225 ps from the clock pin at the slow corner, against the tile's 200 ps. The 6,780
# flops sit behind 65 clock gates. A skew limit of 40 ps leaves 20 ps of the tile's 60 ps budget
# for routing and on-chip variation.
export CTS_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW = 40

# Clock nets take the default rule. The tile's branches are short, and the rule's double spacing
# would take M4 and M5 tracks that the link pins and the supply straps already crowd.
export CTS_NDR = none
export HOLD_MARGIN = 5

# Routing
# Global routing holds back a quarter of each layer's tracks, as the platform does
export GRT_ADJUSTMENT = 0.25

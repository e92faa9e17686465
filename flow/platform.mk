# ASAP7 kit settings shared by both levels

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Vt flavours, LVT first
VT_TAGS = L R SL
VT_NAMES = LVT RVT SLVT

# Liberty of one corner: SS for setup, FF for hold
cell_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export LIB_SLOW = $(strip $(call cell_libs,SS))
export LIB_FAST = $(strip $(call cell_libs,FF))

# Typical Liberty, for the timing view of a hardened level only
export LIB_TYPICAL = $(strip $(call cell_libs,TT))

# Physical views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = asap7sc7p5t

# Cells kept out of synthesis and repair. Flops are LVT only, and the plain flops are those with
# an SDFH twin, so DFFHQx4, the falling-edge and set-reset flops and the latches stay out. The
# x1p and xp sizes crowd the pins. Clock gates come only from the RTL.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

# SLVT cells, which must stay under 28% of the cells
export SLVT_CELLS = *_ASAP7_75t_SL

# Synthesis makes no scan flops: they are swapped in after the floorplan
export SYNTH_DONT_USE = $(DONT_USE) SDF*

# Port buffers, LVT so that they leave the SLVT share alone
export PORT_BUFFER = BUFx2_ASAP7_75t_L

# Delay cells for hold repair, which DONT_USE bars by their xp sizes. SLVT ones stay out.
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Clock tree, hold repair and global routing, unless the level sets its own
export CTS_BUFFERS ?= BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW ?= 40
export CTS_NDR ?= half
export HOLD_MARGIN ?= 5
export GRT_ADJUSTMENT ?= 0.25

# Engineering change after routing: it repairs only what misses by more than these margins
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN ?= 0

# Clock wires: the tree's upper nets route from M4 up, and their estimate takes the RC of M4 and M5
export MIN_CLOCK_LAYER ?= M4
export CLOCK_WIRE_LAYERS ?= M4 M5

# Extraction rules, fill cells and the layout views for the GDS
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag))
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export SC_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Well taps and the rows kept clear around macros
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export MACRO_HALO ?= 2

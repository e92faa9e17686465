# Crowfoot-OFE build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

LEVEL ?= ofe_tile
THREADS ?= 4
ROUTE_THREADS ?= 8
BUILD = build/$(LEVEL)
export LEVEL THREADS BUILD

# Constraints that synthesis reads after the functional ones, for a level that needs a tighter budget.
# A command in them that fails, or a query that matches nothing, stops synthesis.
SYNTH_SDC ?=
export SYNTH_SDC

include tools/tools.mk
include flow/platform.mk
include flow/$(LEVEL)/config.mk
include tests/tests.mk
include tools/equiv.mk

# Settings that each stage reads, part of its content stamp
LIB_VARS = LIB_SLOW LIB_FAST MACRO_LIBS_SLOW MACRO_LIBS_FAST
SYNTH_VARS = DESIGN RTL_FILES RESET_INPUTS SDC_FUNC BLACKBOXES LIB_SLOW MACRO_LIBS_SLOW TECH_LEF \
  SC_LEFS MACRO_LEFS SYNTH_DONT_USE SYNTH_EFFORT SYNTH_LIKE SYNTH_SDC
FLOORPLAN_VARS = $(LIB_VARS) DESIGN TECH_LEF SC_LEFS MACRO_LEFS DIE_AREA CORE_AREA PLACE_SITE \
  TRACKS_TCL FLOORPLAN_TCL TAP_CELL TAP_DISTANCE MACRO_HALO $(LEVEL_VARS)
PDN_VARS = $(LIB_VARS) PDN_TCL $(LEVEL_VARS)
SCAN_VARS = $(LIB_VARS) SCAN_ENABLE
PLACE_VARS = $(LIB_VARS) SDC_FUNC RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE SLVT_CELLS \
  FLOW_FREE_PORTS PLACE_DENSITY SCAN_SEGMENTS PORT_BUFFER SETUP_MARGIN REPAIR_FAILING_ONLY $(PLACE_LEVEL_VARS)
CTS_VARS = $(LIB_VARS) SDC_FUNC RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYERS \
  DONT_USE SLVT_CELLS HOLD_CELLS FLOW_FREE_PORTS CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_NDR \
  SETUP_MARGIN HOLD_MARGIN REPAIR_FAILING_ONLY $(CTS_LEVEL_VARS)
GRT_VARS = $(LIB_VARS) SDC_FUNC RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER GRT_ADJUSTMENT
ROUTE_VARS = $(LIB_VARS) SDC_FUNC MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER FILL_CELLS ROUTE_THREADS \
  RCX_RULES DONT_USE HOLD_CELLS FLOW_FREE_PORTS SETUP_MARGIN HOLD_MARGIN REPAIR_FAILING_ONLY
FINAL_VARS = $(LIB_VARS) SDC_FUNC RC_TCL RCX_RULES FINAL_RC
GDS_VARS = TECH_LEF SC_LEFS MACRO_LEFS SC_GDS MACRO_GDS GDS_ALLOW_EMPTY KLAYOUT_TECH
VIEW_VARS = LIB_SLOW LIB_FAST LIB_TYPICAL MACRO_LIBS_SLOW MACRO_LIBS_FAST MACRO_LIBS_TYPICAL

# A level may run its own placement or clock tree script, and name the hooks that its scripts
# source, so that their content enters the stamps. Settings that only those read go in
# PLACE_LEVEL_VARS and CTS_LEVEL_VARS.
PLACE_SCRIPT ?= flow/place.tcl
CTS_SCRIPT ?= flow/cts.tcl

# Run a stage only when the content of its inputs has changed, not their dates.
# $(1) output, $(2) input files, $(3) settings, $(4) command. The stamp sits beside the output.
define stage
	@mkdir -p $(BUILD)
	@stamp=$$( { $(TOOL_VERSIONS); cat $(2); echo '$(foreach v,$(3),$(v)=$($(v)))'; } | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(1) ] && [ "$$stamp" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  echo "Making $(1)"; \
	  rm -f $(1).sha256; \
	  $(4) && test -s $(1) && echo "$$stamp" > $(1).sha256; \
	fi
endef

.DEFAULT_GOAL = place
.PHONY: eco_sources eco_start eco_edits recovery_start synth floorplan pdn scan place cts grt route eco final views handoff picture picture_route picture_change \
  check_floorplan clean_level tcl power_breakdown

# Synthesis; a level may first have to write its sources (SYNTH_DEPS)
synth: $(SYNTH_DEPS)
	$(call stage,$(BUILD)/1_synth.v,$(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SDC) $(SYNTH_LIKE),$(SYNTH_VARS),$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(BUILD)/1_synth.log)

# Floorplan, power grid and scan flop swap
floorplan: synth
	$(call stage,$(BUILD)/2_1_floorplan.odb,flow/load.tcl flow/floorplan.tcl $(FLOORPLAN_TCL) $(TRACKS_TCL) $(BUILD)/1_synth.v $(FLOORPLAN_HOOKS),$(FLOORPLAN_VARS),$(PNR_RUN) $(BUILD)/2_1_floorplan.log flow/floorplan.tcl)

pdn: floorplan
	$(call stage,$(BUILD)/2_2_pdn.odb,flow/load.tcl flow/pdn.tcl $(PDN_TCL) $(BUILD)/2_1_floorplan.odb $(PDN_HOOKS),$(PDN_VARS),$(PNR_RUN) $(BUILD)/2_2_pdn.log flow/pdn.tcl)

scan: pdn
	$(call stage,$(BUILD)/2_3_scan.odb,flow/load.tcl flow/scan.tcl $(BUILD)/2_2_pdn.odb,$(SCAN_VARS),$(PNR_RUN) $(BUILD)/2_3_scan.log flow/scan.tcl)

# Placement with scan stitching and timing repair
place: scan
	$(call stage,$(BUILD)/3_place.odb,flow/load.tcl $(PLACE_SCRIPT) flow/stitch.tcl $(SDC_FUNC) $(RC_TCL) $(BUILD)/2_3_scan.odb $(PLACE_HOOKS),$(PLACE_VARS),$(PNR_RUN) $(BUILD)/3_place.log $(PLACE_SCRIPT))

# Clock tree with setup and hold repair, then the SLVT and hold-buffer shares,
# which the CI gate judges against the pending list
cts: place
	$(call stage,$(BUILD)/4_cts.odb,flow/load.tcl $(CTS_SCRIPT) $(SDC_FUNC) $(RC_TCL) $(BUILD)/3_place.odb $(CTS_HOOKS),$(CTS_VARS),$(PNR_RUN) $(BUILD)/4_cts.log $(CTS_SCRIPT))
	python3 scripts/checks/cell_mix.py $(BUILD)/4_cts.def $(addprefix --lef ,$(MACRO_LEFS)) > $(BUILD)/4_cts.cell_mix.txt || true
	@cat $(BUILD)/4_cts.cell_mix.txt

# Global route, then detailed route and fill
grt: cts
	$(call stage,$(BUILD)/5_1_grt.odb,flow/load.tcl flow/global_route.tcl $(SDC_FUNC) $(RC_TCL) $(BUILD)/4_cts.odb,$(GRT_VARS),$(PNR_RUN) $(BUILD)/5_1_grt.log flow/global_route.tcl)

route: grt
	$(call stage,$(BUILD)/5_2_route.odb,flow/load.tcl flow/detail_route.tcl $(PNR_HOOKS) $(SDC_FUNC) $(BUILD)/5_1_grt.odb,$(ROUTE_VARS),$(PNR_RUN_ROUTE) $(BUILD)/5_2_route.log flow/detail_route.tcl)

# Engineering change on the routed layout: the last setup, hold, slew and load misses, with a list
# of what it changed in 5_3_eco.rpt
ifdef RECOVERY_START
# A level that sets RECOVERY_START recovers power on a released layout: sizes and thresholds change
# and hold delay cells come out where the slack allows it, and only the nets that changed are routed
# again. The levels that it starts from are built first (RECOVERY_BEFORE, LEVEL:TARGET pairs).
RECOVERY_VARS = $(ROUTE_VARS) HOLD_CELLS RECOVERY_START RECOVERY_SETUP_MARGIN RECOVERY_HOLD_MARGIN \
  RECOVERY_DOWNSIZE RECOVERY_DELAY_CELLS RECOVERY_SAFETY RECOVERY_REROUTE_GUARD RECOVERY_TOLERANCE RECOVERY_KEEP TECH_LEF SC_LEFS MACRO_LEFS RCX_RULES
eco: recovery_start
	$(call stage,$(BUILD)/5_3_eco.odb,flow/load.tcl flow/recovery.tcl $(RECOVERY_RC) flow/signoff_extract.tcl $(RC_TCL) $(SDC_FUNC) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(RECOVERY_START),$(RECOVERY_VARS),$(PNR_RUN_ROUTE) $(BUILD)/5_3_eco.log flow/recovery.tcl)

recovery_start:
	$(foreach pair,$(RECOVERY_BEFORE),$(LEVEL_MAKE) $(lastword $(subst :, ,$(pair))) LEVEL=$(firstword $(subst :, ,$(pair))) &&) true
else ifndef ECO_START
eco: route
	$(call stage,$(BUILD)/5_3_eco.odb,flow/load.tcl flow/eco.tcl $(PNR_HOOKS) $(SDC_FUNC) $(BUILD)/5_2_route.odb,$(ROUTE_VARS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN,$(PNR_RUN_ROUTE) $(BUILD)/5_3_eco.log flow/eco.tcl)
else
# A level that sets ECO_START is a functional change of a released layout: the change stage takes
# that layout and the level's new netlist, and writes 5_3_eco.odb, from which the final stage goes on.
# The edit list comes first: the new and changed registers and the cones that feed them, from the
# new netlist, with every input of a cone mapped onto the released layout's netlist.
CHANGE_VARS = $(ROUTE_VARS) ECO_START SCAN_ENABLE SCAN_CLOCKS SCAN_SEGMENTS ECO_SETUP_MARGIN ECO_HOLD_MARGIN CHANGE_CROSSING_HOLD_UNCERTAINTY
CHANGE_EDITS = $(BUILD)/5_0_change.json
eco_edits: synth eco_start
	$(call stage,$(CHANGE_EDITS),$(CHANGE_EDITS_SCRIPT) $(ECO_START_SYNTH) $(ECO_START_NETLIST) $(BUILD)/1_synth.v,LIB_SLOW MACRO_LIBS_SLOW CHANGE_UNDECIDED,python3 $(CHANGE_EDITS_SCRIPT) --old $(ECO_START_SYNTH) --new $(BUILD)/1_synth.v --layout $(ECO_START_NETLIST) --liberty "$(LIB_SLOW)" --macro-liberty "$(MACRO_LIBS_SLOW)" --undecided $(CHANGE_UNDECIDED) --jobs $(THREADS) --out $(CHANGE_EDITS) > $(BUILD)/5_0_change.log 2>&1 || { tail -n 30 $(BUILD)/5_0_change.log; false; })

eco: eco_edits
	$(call stage,$(BUILD)/5_3_eco.odb,flow/load.tcl $(CHANGE_SCRIPT) $(CHANGE_HOOKS) $(PNR_HOOKS) $(SDC_FUNC) $(RC_TCL) $(CHANGE_EDITS) $(ECO_START),$(CHANGE_VARS),$(PNR_RUN_ROUTE) $(BUILD)/5_3_eco.log $(CHANGE_SCRIPT))

# The released layout, built by its own level's make; with ECO_START_LEVEL empty, ECO_START is
# taken as it is
eco_start:
	$(if $(ECO_START_LEVEL),$(LEVEL_MAKE) final LEVEL=$(ECO_START_LEVEL),@echo "eco_start: $(ECO_START) is taken as built")
endif

# The engineering change's sources: the released RTL and testbench with the patches of eco/
ECO_PATCHES = eco/series $(addprefix eco/,$(shell sed -e '/^\#/d' -e '/^$$/d' eco/series 2>/dev/null))
eco_sources:
	@mkdir -p build/eco
	$(call stage,build/eco/src/MANIFEST,scripts/eco_sources.sh $(ECO_PATCHES) design.json $(sort $(wildcard rtl/*) $(shell find tb -type f 2>/dev/null)),,scripts/eco_sources.sh build/eco/src > build/eco/sources.log 2>&1 || { cat build/eco/sources.log; false; })

# Extraction, final timing, the final database and DEF, then the GDS
final: eco
	$(call stage,$(BUILD)/6_final.def,flow/load.tcl flow/final.tcl $(FINAL_RC) $(if $(FINAL_RC),flow/signoff_extract.tcl) $(SDC_FUNC) $(BUILD)/5_3_eco.odb,$(FINAL_VARS),$(PNR_RUN) $(BUILD)/6_final.log flow/final.tcl)
	$(call stage,$(BUILD)/6_final.gds,flow/gds.py $(BUILD)/6_final.def,$(GDS_VARS),klayout -zz -r flow/gds.py > $(BUILD)/6_final.gds.log 2>&1)
	python3 scripts/checks/cell_mix.py $(BUILD)/6_final.def $(addprefix --lef ,$(MACRO_LEFS)) > $(BUILD)/6_final.cell_mix.txt || true
	@cat $(BUILD)/6_final.cell_mix.txt

# Abstract and timing views of a hardened level
# Each mode is timed at each corner in a session of its own. The two views of a corner are merged
# into one, whose arcs hold only while the scan enable has the mode's value, so that the next
# level's case analysis picks the arcs of its mode.
export SDC_SHIFT ?= $(SDC_FUNC:.func.sdc=.shift.sdc)
export MACRO_LIBS_TYPICAL ?= $(MACRO_LIBS_SLOW:_slow.lib=_typical.lib)
VIEW_DIR = $(BUILD)/7_views
VIEW_SDC.func = $(SDC_FUNC)
VIEW_SDC.shift = $(SDC_SHIFT)
VIEW_MACRO_LIBS.slow = $(MACRO_LIBS_SLOW)
VIEW_MACRO_LIBS.fast = $(MACRO_LIBS_FAST)
VIEW_MACRO_LIBS.typical = $(MACRO_LIBS_TYPICAL)
VIEWS = $(addprefix $(VIEW_DIR)/,$(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_typical.lib)
PIN_ORDER = $(BUILD)/$(DESIGN).pins.csv
# Committed copies of the views; a changed level keeps its own beside the released level's
VIEW_COPY ?= views

# $(1) mode, $(2) corner
mode_view = $(call stage,$(VIEW_DIR)/$(DESIGN)_$(1)_$(2).lib,flow/timing_view.tcl $(VIEW_SDC.$(1)) \
  $(VIEW_MACRO_LIBS.$(2)) $(BUILD)/6_final.odb $(BUILD)/6_final.spef,$(VIEW_VARS),VIEW_MODE=$(1) VIEW_CORNER=$(2) \
  VIEW_SDC=$(VIEW_SDC.$(1)) $(PNR_RUN) $(BUILD)/7_views.$(1).$(2).log flow/timing_view.tcl)

# $(1) corner
merged_view = $(call stage,$(VIEW_DIR)/$(DESIGN)_$(1).lib,scripts/merge_modes.py $(VIEW_DIR)/$(DESIGN)_func_$(1).lib \
  $(VIEW_DIR)/$(DESIGN)_shift_$(1).lib,SCAN_ENABLE,python3 scripts/merge_modes.py --pin $(SCAN_ENABLE) \
  --target 'make views LEVEL=$(LEVEL)' $(VIEW_DIR)/$(DESIGN)_func_$(1).lib $(VIEW_DIR)/$(DESIGN)_shift_$(1).lib \
  $(VIEW_DIR)/$(DESIGN)_$(1).lib)

views: final
	$(call stage,$(VIEW_DIR)/$(DESIGN).lef,flow/abstract.tcl $(BUILD)/6_final.odb,TECH_LEF SC_LEFS,$(PNR_RUN) $(BUILD)/7_views.lef.log flow/abstract.tcl)
	$(call mode_view,func,slow)
	$(call mode_view,shift,slow)
	$(call merged_view,slow)
	$(call mode_view,func,fast)
	$(call mode_view,shift,fast)
	$(call merged_view,fast)
	$(call mode_view,func,typical)
	$(call mode_view,shift,typical)
	$(call merged_view,typical)
	@mkdir -p $(VIEW_COPY)
	@for view in $(VIEWS) $(wildcard $(PIN_ORDER)); do \
	  cmp -s $$view $(VIEW_COPY)/$${view##*/} || { cp $$view $(VIEW_COPY)/$${view##*/}; echo "Updated $(VIEW_COPY)/$${view##*/}"; }; \
	done

# Everything that the next level takes from this one, gathered in one folder. The netlists and
# the constraints of both modes are written in one session, and a missing piece fails the target.
# Without LEVEL on the command line, make handoff gathers both levels (tests/tests.mk).
HANDOFF = $(BUILD)/handoff
ifneq ($(origin LEVEL),file)
handoff: views
	$(call stage,$(BUILD)/7_handoff/$(DESIGN).v,flow/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(BUILD)/6_final.odb $(BUILD)/6_final.spef,$(LIB_VARS),$(PNR_RUN) $(BUILD)/7_handoff.log flow/handoff.tcl)
	python3 scripts/handoff.py --design $(DESIGN) --build $(BUILD) --mode-pin $(SCAN_ENABLE) $(HANDOFF)
endif

# Pictures of the placed and the routed level
picture: place
	$(call stage,$(BUILD)/3_place.png,flow/picture.tcl $(BUILD)/3_place.def,TECH_LEF SC_LEFS MACRO_LEFS,PICTURE=3_place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/3_place.picture.log 2>&1)

picture_route: final
	$(call stage,$(BUILD)/6_final.png,flow/picture.tcl $(BUILD)/6_final.def,TECH_LEF SC_LEFS MACRO_LEFS,PICTURE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/6_final.picture.log 2>&1)

# Picture of a changed level's west end, with the change's cells highlighted
picture_change: final
	$(call stage,$(BUILD)/6_final.change.png,flow/ofe_top_eco/picture_change.tcl $(BUILD)/6_final.def,TECH_LEF SC_LEFS MACRO_LEFS,QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/ofe_top_eco/picture_change.tcl > $(BUILD)/6_final.change.log 2>&1)

# Floorplan and scan targets of the placed level
CHECKED_DEF ?= $(BUILD)/3_place.def
check_floorplan: place
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_3_scan.def --placed $(CHECKED_DEF)

# Run a script of one's own with this level's settings, for reports between stages
tcl:
	$(PNR_RUN) $(BUILD)/$(notdir $(SCRIPT)).log $(SCRIPT)

# Power of a signed-off level by class, with the threshold mix, repair and slack of each class.
# It reads the sign-off run's own inputs and fails if its total is more than 1% from sign-off's.
SIGNOFF_RUN ?= build/signoff/$(LEVEL)
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
power_breakdown:
	python3 scripts/power/breakdown.py --level $(LEVEL) --run $(SIGNOFF_RUN) --synth $(or $(START_SYNTH),$(BUILD)/1_synth.v) \
	  --config $(SIGNOFF_CONFIG) --hold-cells "$(HOLD_CELLS)" --dont-use "$(DONT_USE)" \
	  --work build/power_breakdown/$(LEVEL) --out build/power_breakdown/$(LEVEL).txt

# Remove this level's results
clean_level:
	rm -rf $(BUILD)

# Crowfoot-OFE build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

LEVEL ?= ofe_tile
THREADS ?= 4
BUILD = build/$(LEVEL)
export LEVEL THREADS BUILD

include tools/tools.mk
include flow/platform.mk
include flow/$(LEVEL)/config.mk

# Settings that each stage reads, part of its content stamp
LIB_VARS = LIB_SLOW LIB_FAST MACRO_LIBS_SLOW MACRO_LIBS_FAST
SYNTH_VARS = DESIGN RTL_FILES RESET_INPUTS SDC_FUNC BLACKBOXES LIB_SLOW MACRO_LIBS_SLOW TECH_LEF \
  SC_LEFS MACRO_LEFS SYNTH_DONT_USE SYNTH_EFFORT
FLOORPLAN_VARS = $(LIB_VARS) DESIGN TECH_LEF SC_LEFS MACRO_LEFS DIE_AREA CORE_AREA PLACE_SITE \
  TRACKS_TCL FLOORPLAN_TCL TAP_CELL TAP_DISTANCE MACRO_HALO $(LEVEL_VARS)
PDN_VARS = $(LIB_VARS) PDN_TCL $(LEVEL_VARS)
SCAN_VARS = $(LIB_VARS) SCAN_ENABLE
PLACE_VARS = $(LIB_VARS) SDC_FUNC RC_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE SLVT_CELLS \
  FLOW_FREE_PORTS PLACE_DENSITY SCAN_SEGMENTS PORT_BUFFER SETUP_MARGIN REPAIR_FAILING_ONLY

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
.PHONY: synth floorplan pdn scan place picture check_floorplan clean_level

# Synthesis
synth:
	$(call stage,$(BUILD)/1_synth.v,$(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_FUNC),$(SYNTH_VARS),$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(BUILD)/1_synth.log)

# Floorplan, power grid and scan flop swap
floorplan: synth
	$(call stage,$(BUILD)/2_1_floorplan.odb,flow/load.tcl flow/floorplan.tcl $(FLOORPLAN_TCL) $(TRACKS_TCL) $(BUILD)/1_synth.v,$(FLOORPLAN_VARS),$(PNR_RUN) $(BUILD)/2_1_floorplan.log flow/floorplan.tcl)

pdn: floorplan
	$(call stage,$(BUILD)/2_2_pdn.odb,flow/load.tcl flow/pdn.tcl $(PDN_TCL) $(BUILD)/2_1_floorplan.odb,$(PDN_VARS),$(PNR_RUN) $(BUILD)/2_2_pdn.log flow/pdn.tcl)

scan: pdn
	$(call stage,$(BUILD)/2_3_scan.odb,flow/load.tcl flow/scan.tcl $(BUILD)/2_2_pdn.odb,$(SCAN_VARS),$(PNR_RUN) $(BUILD)/2_3_scan.log flow/scan.tcl)

# Placement with scan stitching and timing repair
place: scan
	$(call stage,$(BUILD)/3_place.odb,flow/load.tcl flow/place.tcl flow/stitch.tcl $(SDC_FUNC) $(RC_TCL) $(BUILD)/2_3_scan.odb,$(PLACE_VARS),$(PNR_RUN) $(BUILD)/3_place.log flow/place.tcl)

# Picture of the placed level
picture: place
	$(call stage,$(BUILD)/3_place.png,flow/picture.tcl $(BUILD)/3_place.def,TECH_LEF SC_LEFS MACRO_LEFS,QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/3_place.picture.log 2>&1)

# Floorplan and scan targets of the placed level
CHECKED_DEF ?= $(BUILD)/3_place.def
check_floorplan: place
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_3_scan.def --placed $(CHECKED_DEF)

# Remove this level's results
clean_level:
	rm -rf $(BUILD)

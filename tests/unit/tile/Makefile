# Tile unit tests

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
HERE = $(ROOT)/tests/unit/tile
BUILD = $(ROOT)/build/tile
include $(ROOT)/tools/tools.mk

SHELL := /bin/bash

# Lane: the lane in rtl/, or the behavioural stand-in
LANE ?= rtl
SEED ?= 1

# Lane latencies other than the package's, which only the stand-in can take
FRONT ?=
BACK ?=

LANE_SOURCES_standin = $(HERE)/ofe_lane_standin.sv
LANE_SOURCES_rtl = $(ROOT)/rtl/ofe_rsqrt.sv $(ROOT)/rtl/ofe_lane.sv

ifneq ($(FRONT)$(BACK),)
override LANE = standin
VARIANT = $(LANE)_f$(FRONT)_b$(BACK)
LANE_PKG = $(BUILD)/$(VARIANT)/ofe_lane_pkg.sv
else
VARIANT = $(LANE)
LANE_PKG = $(ROOT)/rtl/ofe_lane_pkg.sv
endif

OUT = $(BUILD)/$(VARIANT)
CASE = $(BUILD)/case_$(SEED)

SOURCES = $(LANE_PKG) \
  $(ROOT)/rtl/ofe_tile_pkg.sv \
  $(ROOT)/rtl/ofe_clk_gate.sv \
  $(ROOT)/tb/cells/ICGx2_ASAP7_75t_L.sv \
  $(ROOT)/rtl/ofe_tile_seq.sv \
  $(ROOT)/rtl/ofe_tile_chain.sv \
  $(ROOT)/rtl/ofe_tile_feed.sv \
  $(ROOT)/rtl/ofe_tile_back.sv \
  $(ROOT)/rtl/ofe_halo.sv \
  $(ROOT)/rtl/ofe_tile.sv \
  $(LANE_SOURCES_$(LANE)) \
  $(ROOT)/rtl/ofe_sram_256x256.sv \
  $(ROOT)/tb/macros/fakeram7_256x256.sv \
  $(HERE)/tb_tile_row.sv

.PHONY: row row-four-state case

# Model case: start state, the state after each iteration, parameters
case: $(CASE)/params.hex

$(CASE)/params.hex: $(HERE)/make_case.py $(ROOT)/model/ofe_model.py
	@echo "tile: writing the model case"
	python3 $(HERE)/make_case.py --seed $(SEED) --out-dir $(CASE)

# Lane package with other latencies
$(BUILD)/%/ofe_lane_pkg.sv:
	@mkdir -p $(dir $@)
	sed -e 's/FRONT_LATENCY = [0-9]*/FRONT_LATENCY = $(FRONT)/' -e 's/BACK_LATENCY = [0-9]*/BACK_LATENCY = $(BACK)/' \
	  $(ROOT)/rtl/ofe_lane_pkg.sv > $@

# Row of twelve tiles, two-state
row: case $(LANE_PKG)
	@echo "tile: building the row bench with the $(LANE) lane into $(OUT)"
	@mkdir -p $(OUT)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb \
	  --Mdir $(OUT)/obj $(SOURCES) -o Vtb > $(OUT)/build.log 2>&1 || (tail -40 $(OUT)/build.log; exit 1)
	@echo "tile: running the row bench"
	set -o pipefail; $(OUT)/obj/Vtb +case=$(CASE) | tee $(OUT)/row.log
	@grep -q "^tile row: PASS" $(OUT)/row.log

# Row of twelve tiles, four-state
row-four-state: case $(LANE_PKG)
	@echo "tile: running the row bench with the $(LANE) lane in the four-state simulator"
	@mkdir -p $(OUT)
	@printf '%s\n' $(SOURCES) > $(OUT)/row.f
	set -o pipefail; $(SIM) -f $(OUT)/row.f $(SIM_TOP) $(SIM_SEED) $(SEED) +case=$(CASE) | tee $(OUT)/row_four_state.log
	@grep -q "^tile row: PASS" $(OUT)/row_four_state.log

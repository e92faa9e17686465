# Tests and continuous integration

# Run a level's make in a clean environment, because a level's settings are
# exported and would otherwise leak into the other level's make
LEVEL_MAKE = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" FLOW_HOME="$(FLOW_HOME)" \
  PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" THREADS=$(THREADS) $(MAKE)

.PHONY: ci_flow_tile_recovery ci_flow_top_recovery
.PHONY: test model_test unit_test assertion_controls lane_mutants bench eco_bench tile_bench function function_tile function_top \
  early ci ci_flow_tile ci_flow_top \
  ci_flow_eco ci_eco_function

SIGNOFF = signoff

# Check the reference model
model_test:
	python3 model/test_ofe_model.py

# Run the unit benches of the lane, tile, warp unit and top
unit_test:
	SIM="$(SIM)" tests/unit/lane/run.sh
	$(MAKE) -C tests/unit/tile row
	tests/unit/warp/run.sh 1
	tests/unit/top/run.sh
	tests/assertion_controls.sh

# Show that each of the design's rate assertions stops a run of an RTL copy that breaks its rate
assertion_controls:
	tests/assertion_controls.sh

# Prove the three surviving mutants inside the lane equal to the lane by induction, with the proof's controls.
# A proof runs two solver processes and a control one, so LANE_MUTANT_JOBS entries side by side take up to
# twice as many cores.
LANE_MUTANT_JOBS ?= 3
lane_mutants:
	python3 tests/lane_mutants.py --jobs $(LANE_MUTANT_JOBS)

# Run every run of the top-level testbench
bench:
	tests/run_bench.sh

test: model_test unit_test lane_mutants bench tile_bench

# Check the design description, the locked limits, the testbench, coverage and
# mutants at both levels
function: function_tile function_top

function_tile:
	$(SIGNOFF) run signoff/ofe_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_ofe_tile_function

function_top:
	$(SIGNOFF) run signoff/ofe_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_ofe_top_function

# Build each level as far as the flow goes, and hold it to its floorplan targets
ci_flow_tile:
	$(LEVEL_MAKE) final check_floorplan LEVEL=ofe_tile > build/ci_flow_ofe_tile.log 2>&1 || { tail -n 40 build/ci_flow_ofe_tile.log; exit 1; }
	python3 scripts/ci_gate.py --level ofe_tile --stage final

ci_flow_top:
	$(LEVEL_MAKE) final check_floorplan LEVEL=ofe_top > build/ci_flow_ofe_top.log 2>&1 || { tail -n 40 build/ci_flow_ofe_top.log; exit 1; }
	python3 scripts/ci_gate.py --level ofe_top --stage final

# Check constraints and taps on each level's placed layout
early:
	$(SIGNOFF) run signoff/ofe_tile.toml --early build/ofe_tile/3_place.def
	$(SIGNOFF) run signoff/ofe_top.toml --early build/ofe_top/3_place.def

# The engineering change of release 1.1 on the top that ci_flow_top built: the change stage, the
# final stage and its gate, and the proof of the changed layout against the patched RTL
ci_flow_eco:
	$(LEVEL_MAKE) final LEVEL=ofe_top_eco > build/ci_flow_ofe_top_eco.log 2>&1 || { tail -n 40 build/ci_flow_ofe_top_eco.log; exit 1; }
	grep -v '^  ' build/ofe_top_eco/5_3_eco.rpt
	python3 scripts/ci_gate.py --level ofe_top_eco --stage final --route-report 5_3_eco.drc.rpt
	$(LEVEL_MAKE) equiv LEVEL=ofe_top_eco

# The power recovery of release 1.2: each recovery stage through the final stage and its gate, and
# the proof of each recovered netlist against its RTL. The tile's runs beside the change of release 1.1; the
# top's starts from the changed top that ci_flow_eco built, with the recovered tile's views.
ci_flow_tile_recovery:
	$(LEVEL_MAKE) final views LEVEL=ofe_tile_recovery > build/ci_flow_ofe_tile_recovery.log 2>&1 || { tail -n 40 build/ci_flow_ofe_tile_recovery.log; exit 1; }
	grep -v '^  \|^removed ' build/ofe_tile_recovery/5_3_eco.rpt
	python3 scripts/recovery_exceptions.py --removed build/ofe_tile_recovery/5_3_eco.removed.txt --config signoff/ofe_tile_recovery.toml
	python3 scripts/ci_gate.py --level ofe_tile_recovery --stage final --route-report 5_3_eco.route.drc.rpt
	$(LEVEL_MAKE) equiv LEVEL=ofe_tile_recovery

ci_flow_top_recovery:
	$(LEVEL_MAKE) final LEVEL=ofe_top_recovery > build/ci_flow_ofe_top_recovery.log 2>&1 || { tail -n 40 build/ci_flow_ofe_top_recovery.log; exit 1; }
	grep -v '^  \|^removed ' build/ofe_top_recovery/5_3_eco.rpt
	python3 scripts/recovery_exceptions.py --removed build/ofe_top_recovery/5_3_eco.removed.txt --config signoff/ofe_top_recovery.toml
	python3 scripts/ci_gate.py --level ofe_top_recovery --stage final --route-report 5_3_eco.route.drc.rpt
	$(LEVEL_MAKE) equiv LEVEL=ofe_top_recovery

# Sign-off's lock, design and bench groups on the change's configuration
ci_eco_function:
	$(SIGNOFF) run signoff/ofe_top_eco.toml --only lock,design,bench --out build/signoff/ci_ofe_top_eco_function

ci:
	mkdir -p build
	$(MAKE) model_test
	$(MAKE) -j 4 ci_flow_tile ci_flow_top unit_test
	$(MAKE) release_check
	$(LEVEL_MAKE) eco_sources LEVEL=ofe_top_eco
	$(MAKE) -j 4 function_tile function_top ci_flow_eco ci_eco_function ci_flow_tile_recovery
	$(MAKE) ci_flow_top_recovery
	$(MAKE) early
	$(LEVEL_MAKE) equiv LEVEL=ofe_tile
	$(LEVEL_MAKE) equiv LEVEL=ofe_top

# Run every run of the patched top-level testbench of release 1.1, and its saturation bench
eco_bench:
	$(LEVEL_MAKE) eco_sources LEVEL=ofe_top_eco
	tests/eco_bench.sh

# Run every run of the tile-alone testbench
tile_bench:
	tests/run_tile_bench.sh

# Project checks of what sign-off does not measure. CHECK_TOP and CHECK_RTL pick the top's build
# and RTL: the released top by default, the changed top of release 1.1 with make checks_eco.
CHECK_TOP ?= build/ofe_top
CHECK_RTL ?= rtl
CHECK_NAME ?= $(notdir $(CHECK_TOP))
CHECK_XCHECK_BENCH ?= tb/xcheck/ofe_xcheck_tb.sv
CHECK_TILE ?= build/ofe_tile
CHECK_TILE_LEF ?= views/ofe_tile.lef
CHECK_SIM = SIM="$(SIM)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" SIM_SEED="$(SIM_SEED)" SIM_OPTIONS="$(SIM_OPTIONS)" SIM_NETLIST_OPTIONS="$(SIM_NETLIST_OPTIONS)"
# Flat timing and the top's clock tree read sign-off's netlists and its parasitics of each corner, as
# sign-off times each level, so the sign-off runs of both levels come first
CHECK_SIGNOFF_TOP ?= build/signoff/$(CHECK_NAME)
CHECK_SIGNOFF_TILE ?= build/signoff/$(notdir $(CHECK_TILE))
FLAT_INPUTS = LEVEL=ofe_top TOP_NETLIST=$(CHECK_SIGNOFF_TOP)/layout/final.v TILE_NETLIST=$(CHECK_SIGNOFF_TILE)/layout/final.v \
  TOP_SPEF=$(CHECK_SIGNOFF_TOP)/parasitics/$$spef.spef TILE_SPEF=$(CHECK_SIGNOFF_TILE)/parasitics/$$spef.spef \
  FLAT_REPORT=build/checks/flat_timing_$(CHECK_NAME)_$$corner.rpt \
  SDC=constraints/ofe_top.func.sdc SRAM_LIBS="$(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib"

.PHONY: xcheck xcheck_netlist flat_timing clock_tree clock_tree_tile scan_shift channel checks checks_eco checks_recovery

xcheck:
	$(CHECK_SIM) scripts/checks/xcheck.sh --rtl-dir $(CHECK_RTL) --bench $(CHECK_XCHECK_BENCH) --out build/checks/xcheck/$(CHECK_NAME)_rtl

xcheck_netlist:
	$(CHECK_SIM) scripts/checks/xcheck.sh --netlist build/ofe_top/1_synth.v --netlist build/ofe_tile/6_final.v

flat_timing clock_tree:
	status=0; for corner in slow fast; do spef=$$(test $$corner = slow && echo SS || echo FF); \
	  $(FLAT_INPUTS) CORNER=$$corner $(TIMER) scripts/checks/$@.tcl || status=1; done; exit $$status

clock_tree_tile:
	status=0; for corner in slow fast; do LEVEL=ofe_tile TILE_NETLIST=$(CHECK_TILE)/6_final.v TILE_SPEF=$(CHECK_TILE)/6_final.spef SDC=constraints/ofe_tile.func.sdc CORNER=$$corner $(TIMER) scripts/checks/clock_tree.tcl || status=1; done; exit $$status

scan_shift:
	VERILATOR="$(SIM_VERILATE)" THREADS=$(THREADS) scripts/checks/scan_shift.sh --netlist $(CHECK_TOP)/6_final.v --netlist $(CHECK_TILE)/6_final.v

channel:
	python3 scripts/checks/channel.py $(CHECK_TOP)/6_final.def --tile-lef $(CHECK_TILE_LEF) --tech-lef $(TECH_LEF) \
	  --report build/checks/channel_$(CHECK_NAME).rpt

# Run every project check on the changed top of release 1.1, with the patched RTL and X-check bench; the tile's
# clock tree is the released tile's, checked by make checks
checks_eco:
	status=0; for check in xcheck clock_tree flat_timing scan_shift channel; do \
	  $(MAKE) $$check CHECK_TOP=build/ofe_top_eco CHECK_RTL=build/eco/src/rtl \
	    CHECK_XCHECK_BENCH=build/eco/src/tb/xcheck/ofe_xcheck_tb.sv || status=1; done; exit $$status

# Run every project check on the recovered levels of release 1.2, with the patched RTL and X-check bench
checks_recovery:
	status=0; for check in xcheck clock_tree_tile clock_tree flat_timing scan_shift channel; do \
	  $(MAKE) $$check CHECK_TOP=build/ofe_top_recovery CHECK_TILE=build/ofe_tile_recovery CHECK_RTL=build/eco/src/rtl \
	    CHECK_TILE_LEF=views/ofe_tile_recovery/ofe_tile.lef CHECK_XCHECK_BENCH=build/eco/src/tb/xcheck/ofe_xcheck_tb.sv || status=1; done; exit $$status

# Run every project check; each runs even if an earlier one fails
checks:
	status=0; for check in xcheck clock_tree_tile clock_tree flat_timing scan_shift channel; do $(MAKE) $$check || status=1; done; exit $$status

# Both levels from RTL to GDS
.PHONY: layout signoff

layout:
	$(LEVEL_MAKE) final views LEVEL=ofe_tile
	$(LEVEL_MAKE) final LEVEL=ofe_top

# Release 1.2.2 through the sign-off command: both levels of release 1.0 rebuilt and checked against
# its checksums, the change of release 1.1 with its mend applied to the released top, both recovery
# stages, the four configurations signed off (the tile beside the layouts, then the changed top and
# the recovered tile beside the recovered top's layout, then the recovered top beside the lane mutant
# proofs), the project checks on the recovered top once both recovered levels are signed off (flat
# timing reads their sign-off netlists and parasitics), the power breakdown of each level before and
# after recovery, the handoff of the recovered levels, and the run's record in
# build/release-1.2.2.rst. The released top of 1.0 is rebuilt byte for byte and was signed off in
# release 1.1's run, so it is not signed off again. A release passes SIGNOFF_FLAGS=--record, so that
# runs/signoff.csv takes the released figures.
SIGNOFF_FLAGS ?=
SIGNOFF_NAMES = ofe_tile ofe_top_eco ofe_tile_recovery ofe_top_recovery
SIGNOFF_LEVELS = $(addprefix signoff_,$(SIGNOFF_NAMES) ofe_top)
.PHONY: layout_eco release_check $(SIGNOFF_LEVELS)

layout_eco:
	$(LEVEL_MAKE) final LEVEL=ofe_top_eco

release_check:
	@mkdir -p build
	scripts/release_check.sh 2>&1 | tee build/release_check.log

$(SIGNOFF_LEVELS): signoff_%:
	@mkdir -p build
	status=0; $(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) > build/signoff_$*.log 2>&1 || status=1; \
	tail -n 45 build/signoff_$*.log; exit $$status

# The released top, the rebuild check and the change; the recovered tile and its views; the
# recovered top
.PHONY: layout_tops layout_tile_recovery layout_top_recovery check_log_top check_log_eco check_log_recovery check_logs lane_mutants_log
layout_tops:
	status=0; \
	$(LEVEL_MAKE) final LEVEL=ofe_top || status=1; \
	$(MAKE) release_check || status=1; \
	$(MAKE) layout_eco || status=1; \
	exit $$status

layout_tile_recovery:
	$(LEVEL_MAKE) final views LEVEL=ofe_tile_recovery

layout_top_recovery:
	$(LEVEL_MAKE) final LEVEL=ofe_top_recovery

# The project checks on the released, the changed and the recovered top, each into its log. They
# share build/checks, so they run one after the other.
check_log_top:
	$(MAKE) checks 2>&1 | tee build/checks.log

check_log_eco:
	$(MAKE) checks_eco 2>&1 | tee build/checks_eco.log

check_log_recovery:
	$(MAKE) checks_recovery 2>&1 | tee build/checks_recovery.log

check_logs:
	status=0; $(MAKE) check_log_top || status=1; $(MAKE) check_log_eco || status=1; exit $$status

# The lane mutant proofs, into their log; two entries side by side beside the top's sign-off
lane_mutants_log:
	$(MAKE) lane_mutants LANE_MUTANT_JOBS=2 2>&1 | tee build/lane_mutants.log

# A top's sign-off reads its tile's sign-off report (its levels check and the tile's power), so the
# tile's sign-off ends before the top's starts. Two tops' sign-offs do not run side by side:
# together they took more than the machine's 48 GB, and one was stopped.
# Each power breakdown runs once its level's sign-off has ended, beside the next steps.
BREAKDOWNS = $(addprefix breakdown_,$(SIGNOFF_NAMES))
.PHONY: $(BREAKDOWNS) handoff_recovery
$(BREAKDOWNS): breakdown_%:
	$(LEVEL_MAKE) power_breakdown LEVEL=$* SIGNOFF_RUN=build/signoff/$* > build/power_breakdown_$*.log 2>&1 || { tail -n 20 build/power_breakdown_$*.log; exit 1; }

handoff_recovery:
	status=0; \
	$(LEVEL_MAKE) handoff LEVEL=ofe_tile_recovery || status=1; \
	$(LEVEL_MAKE) handoff LEVEL=ofe_top_recovery || status=1; \
	exit $$status

signoff:
	status=0; \
	$(LEVEL_MAKE) final views LEVEL=ofe_tile || status=1; \
	$(MAKE) -k -j 3 signoff_ofe_tile layout_tops layout_tile_recovery || status=1; \
	$(MAKE) -k -j 4 signoff_ofe_top_eco signoff_ofe_tile_recovery layout_top_recovery breakdown_ofe_tile || status=1; \
	$(MAKE) -k -j 4 signoff_ofe_top_recovery lane_mutants_log breakdown_ofe_top_eco breakdown_ofe_tile_recovery || status=1; \
	$(MAKE) -k -j 3 check_log_recovery breakdown_ofe_top_recovery handoff_recovery || status=1; \
	python3 scripts/recovery_record.py --release 1.2.2 --levels $(SIGNOFF_NAMES) \
	  --pair ofe_tile:ofe_tile_recovery --pair ofe_top_eco:ofe_top_recovery \
	  --checks "recovered top=build/checks_recovery.log" "lane mutant proofs=build/lane_mutants.log" \
	  --rebuild-log build/release_check.log --out build/release-1.2.2.rst || status=1; \
	exit $$status

# Hand off both levels, each into build/LEVEL/handoff. With LEVEL on the command line, the
# Makefile's own handoff target gathers that level alone. A recipe of this Makefile names each level
# itself, since the Makefile exports LEVEL and a plain $(MAKE) handoff then hands off the tile alone.
ifeq ($(origin LEVEL),file)
handoff:
	$(LEVEL_MAKE) handoff LEVEL=ofe_tile
	$(LEVEL_MAKE) handoff LEVEL=ofe_top
endif

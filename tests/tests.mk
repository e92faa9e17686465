# Tests and continuous integration

.PHONY: test model_test unit_test bench tile_bench function early ci ci_flow_tile ci_flow_top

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

# Run every run of the top-level testbench
bench:
	tests/run_bench.sh

test: model_test unit_test bench tile_bench

# Check the design description, the locked limits and the testbench at both levels
function:
	$(SIGNOFF) run signoff/ofe_tile.toml --only lock,design,bench --out build/signoff/ci_ofe_tile_function
	$(SIGNOFF) run signoff/ofe_top.toml --only lock,design,bench --out build/signoff/ci_ofe_top_function

# Build each level as far as the flow goes, and hold it to its floorplan targets
ci_flow_tile:
	$(MAKE) final check_floorplan LEVEL=ofe_tile > build/ci_flow_ofe_tile.log 2>&1 || { tail -n 40 build/ci_flow_ofe_tile.log; exit 1; }
	python3 scripts/ci_gate.py --level ofe_tile --stage final

ci_flow_top:
	$(MAKE) place check_floorplan LEVEL=ofe_top > build/ci_flow_ofe_top.log 2>&1 || { tail -n 40 build/ci_flow_ofe_top.log; exit 1; }
	python3 scripts/ci_gate.py --level ofe_top --stage place

# Check constraints and taps on each level's placed layout
early:
	$(SIGNOFF) run signoff/ofe_tile.toml --early build/ofe_tile/3_place.def
	$(SIGNOFF) run signoff/ofe_top.toml --early build/ofe_top/3_place.def

ci:
	mkdir -p build
	$(MAKE) model_test
	$(MAKE) -j 2 ci_flow_tile ci_flow_top unit_test
	$(MAKE) function
	$(MAKE) early
	$(MAKE) equiv LEVEL=ofe_tile

# Run every run of the tile-alone testbench
tile_bench:
	tests/run_tile_bench.sh

#!/usr/bin/env bash
# Warp unit test

set -uo pipefail

cd "$(dirname "$0")/../../.."
build=build/warp
seed=${1:-1}
mkdir -p "$build"

# Write the vectors from the reference model
echo "warp: writing vectors, seed $seed"
if ! python3 tests/unit/warp/warp_vectors.py --out "$build/vectors" --seed "$seed"; then
  echo "warp: FAIL (vector generation)"
  exit 1
fi

# Build the testbench
echo "warp: building the testbench into $build/obj"
if ! verilator --binary --timing --assert -j 4 --top-module tb -f tests/unit/warp/files.f \
     --Mdir "$build/obj" -o tb_warp > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "warp: FAIL (build)"
  exit 1
fi

# Run every case
echo "warp: running"
"$build/obj/tb_warp" +vectors="$build/vectors" | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q "^warp bench: PASS" "$build/run.log"; then
  echo "warp: FAIL"
  exit 1
fi
echo "warp: PASS"

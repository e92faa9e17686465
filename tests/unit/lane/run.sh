#!/bin/sh
# Lane unit benches

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/lane"
list="tests/unit/lane"
cd "$root" || exit 1
mkdir -p "$build" || exit 1

runs=0
failures=0

# Record one run: it passes only with exit status 0 and the bench's pass line
check() {
  name=$1
  status=$2
  log=$3
  runs=$((runs + 1))
  if [ "$status" -eq 0 ] && grep -q "^TEST PASSED" "$log" && ! grep -q "FAIL" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit status $status, log $log)"
    failures=$((failures + 1))
  fi
}

# Write the vectors from the reference model
echo "run.sh: writing model vectors into $build"
if ! python3 model/ofe_model.py vectors rsqrt --count 65536 --seed 1 --out "$build/rsqrt.vec" ||
   ! python3 model/ofe_model.py vectors lane --count 20000 --seed 1 --out "$build/lane.vec" ||
   ! python3 model/ofe_model.py vectors flow --count 20000 --seed 1 --out "$build/flow.vec"; then
  echo "FAIL the reference model wrote no vectors"
  echo "run.sh: lane benches FAILED"
  exit 1
fi

rsqrt_args="+rsqrt_vectors=$build/rsqrt.vec +exhaustive"
lane_args="+lane_vectors=$build/lane.vec +flow_vectors=$build/flow.vec"

# Build and run each bench in Verilator
for bench in rsqrt lane; do
  log="$build/verilator_$bench.log"
  echo "run.sh: building tb_$bench with Verilator"
  if ! verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --top-module "tb_$bench" \
       -Mdir "$build/verilator_$bench" -f "$list/$bench.f" > "$build/verilator_$bench.build.log" 2>&1; then
    echo "FAIL tb_$bench did not build in Verilator, see $build/verilator_$bench.build.log"
    runs=$((runs + 1))
    failures=$((failures + 1))
    continue
  fi
  echo "run.sh: running tb_$bench in Verilator"
  if [ "$bench" = rsqrt ]; then args=$rsqrt_args; else args=$lane_args; fi
  # shellcheck disable=SC2086
  timeout 900 "$build/verilator_$bench/Vtb_$bench" $args > "$log" 2>&1
  status=$?
  grep -E "PASS|FAIL|TEST" "$log"
  check "tb_$bench in Verilator" "$status" "$log"
done

# Run each bench in the four-state simulator that make names in SIM
four_state=${SIM:?set SIM to the four-state simulator command, as make does}
for bench in rsqrt lane; do
  log="$build/four_state_$bench.log"
  echo "run.sh: running tb_$bench in the four-state simulator"
  if [ "$bench" = rsqrt ]; then args=$rsqrt_args; else args=$lane_args; fi
  # shellcheck disable=SC2086
  (cd "$root" && timeout 900 $four_state -f "$list/$bench.f" --top "tb_$bench" --seed 1 $args) > "$log" 2>&1
  status=$?
  grep -E "PASS|FAIL|TEST" "$log"
  check "tb_$bench in the four-state simulator" "$status" "$log"
done

if [ "$failures" -eq 0 ]; then
  echo "run.sh: all $runs lane bench runs PASSED"
  exit 0
fi
echo "run.sh: $failures of $runs lane bench runs FAILED"
exit 1

#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

build=build/bench
runs=(
  "+test=workload"
  "+test=registers"
  "+test=stalls"
  "+test=edges"
  "+test=core_reset_isp"
  "+test=core_reset_npu"
  "+test=core_reset_job"
  "+test=cfg_reset_axi"
  "+test=cfg_reset_job"
)

# Build once; registers and memories start at zero unless a run asks for random values
mkdir -p "$build"
echo "run_bench: building ofe_tb in $build/obj"
if ! verilator --binary --timing -Wno-fatal -j 4 --x-assign unique --x-initial unique --top-module ofe_tb \
    -Mdir "$build/obj" -f tb/ofe_tb.f > "$build/build.log" 2>&1; then
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi

passed=0
failed=0
total_seconds=0
summary=()

# Run one entry with the clock period last, as sign-off does
run_one() {
  local pass=$1
  local start_args=$2
  local plusargs=$3
  local name log start status seconds cycles last result
  name="$pass:$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')"
  log="$build/$(echo "$name" | tr ':' '_').log"
  echo "run_bench: $name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vofe_tb" $start_args $plusargs +period_ns=0.694 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)/\1/p' "$log" | tail -n 1)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    grep -m 3 'ERROR\|%Error' "$log" | sed 's/^/  /'
  fi
  grep '^FIGURE' "$log" | grep -v '^FIGURE cycles' | sed 's/^/  /'
  summary+=("$(printf '%-34s %-5s %8s cycles %6.2f s' "$name" "$result" "${cycles:-?}" "$seconds")")
}

# Every run as sign-off runs it, then again from random registers and memories
for plusargs in "${runs[@]}"; do
  run_one signoff "" "$plusargs"
done
for plusargs in "${runs[@]}"; do
  run_one random "+verilator+rand+reset+2 +verilator+seed+7" "$plusargs"
done

# Summary
echo
for line in "${summary[@]}"; do
  echo "$line"
done
printf 'run_bench: %.1f s of simulation in all\n' "$total_seconds"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Top-level testbench runs of the engineering change. Builds the patched testbench from the copy that
# scripts/eco_sources.sh writes (make eco_sources LEVEL=ofe_top_eco), with the options of the released
# testbench, and runs every bench run of build/eco/design.json, first from registers at zero as sign-off
# does, then from random registers and memories. Then builds and runs the saturation bench, which presets
# the design's job counter and so runs on the RTL only.

set -u
cd "$(dirname "$0")/.."

src=build/eco/src
design=build/eco/design.json
build=build/eco_tb
root=$PWD

if [ ! -s "$src/MANIFEST" ] || [ ! -s "$design" ]; then
  echo "eco_bench: $src or $design is missing; make eco_sources LEVEL=ofe_top_eco writes them"
  echo "eco_bench: FAIL"
  exit 1
fi

# Bench runs and the time that sign-off allows them together
mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
limit=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' "$design")
if [ ${#runs[@]} -eq 0 ]; then
  echo "eco_bench: $design lists no bench runs"
  echo "eco_bench: FAIL"
  exit 1
fi

# Build from inside the copy, so that the patched file list names the patched files
build_bench() {
  local top=$1
  local obj=$2
  shift 2
  echo "eco_bench: building $top in $build/$obj"
  if ! (cd "$src" && verilator --binary --timing -Wno-fatal -j 4 --x-assign unique --x-initial unique --top-module "$top" \
      -Mdir "$root/$build/$obj" -f tb/ofe_tb.f "$@") > "$build/$obj.log" 2>&1; then
    echo "eco_bench: build of $top failed, see $build/$obj.log"
    echo "eco_bench: FAIL"
    exit 1
  fi
}

mkdir -p "$build/logs"
build_bench ofe_tb obj
build_bench ofe_job_cycles_tb saturation_obj tb/ofe_job_cycles_tb.sv

passed=0
failed=0
signoff_seconds=0
summary=()

# Run one entry with the clock period last, as sign-off does
run_one() {
  local binary=$1
  local pass=$2
  local start_args=$3
  local plusargs=$4
  local name log start status seconds cycles last result
  name="$pass:$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')"
  log="$build/logs/$(echo "$name" | tr ':' '_').log"
  echo "eco_bench: $name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$binary" $start_args $plusargs +period_ns=0.694 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$pass" = signoff ]; then
    signoff_seconds=$(echo "$signoff_seconds + $seconds" | bc)
  fi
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
  grep '^ofe_tb: job [0-9]*: JOB_CYCLES' "$log" | sed 's/^ofe_tb: /  /'
  summary+=("$(printf '%-34s %-5s %8s cycles %6.2f s' "$name" "$result" "${cycles:-?}" "$seconds")")
}

# Every run of the design description, as sign-off runs it, then from random registers and memories
for plusargs in "${runs[@]}"; do
  run_one "$build/obj/Vofe_tb" signoff "" "$plusargs"
done
for plusargs in "${runs[@]}"; do
  run_one "$build/obj/Vofe_tb" random "+verilator+rand+reset+2 +verilator+seed+7" "$plusargs"
done

# Saturation of the job count
run_one "$build/saturation_obj/Vofe_job_cycles_tb" saturation "" "+test=saturation"
run_one "$build/saturation_obj/Vofe_job_cycles_tb" saturation_random "+verilator+rand+reset+2 +verilator+seed+7" \
  "+test=saturation"

# Summary
echo
for line in "${summary[@]}"; do
  echo "$line"
done
printf 'eco_bench: the %d sign-off runs took %.1f s together, against %s s\n' "${#runs[@]}" "$signoff_seconds" "$limit"
if [ "$(echo "$signoff_seconds > $limit" | bc)" -eq 1 ]; then
  echo "eco_bench: note: the sign-off runs take longer than the design description's $limit s, which sign-off notes as slowing its gate-level and mutant runs"
fi
echo "eco_bench: $passed passed, $failed failed"
if [ $failed -eq 0 ]; then
  echo "eco_bench: PASS"
else
  echo "eco_bench: FAIL"
fi
[ $failed -eq 0 ]

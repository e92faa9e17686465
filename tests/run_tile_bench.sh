#!/usr/bin/env bash
# Tile bench runs

set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

FILE_LIST=${FILE_LIST:-tb/tile/ofe_tile_tb.f}
OUT=${OUT:-build/tilebench}
PERIOD_NS=${PERIOD_NS:-0.694}

# Read the runs from the design description
mapfile -t RUNS < <(python3 -c 'import json; [print(run) for run in json.load(open("designs/ofe_tile.json"))["bench"]["plusargs"]]')
if [ "${#RUNS[@]}" -eq 0 ]; then
  echo "tile bench: no runs listed in designs/ofe_tile.json"
  exit 1
fi

# Check that the cases match the reference model
echo "tile bench: checking the cases against the reference model"
if ! python3 tb/tile/make_cases.py --check; then
  echo "tile bench: the cases are stale, rewrite them with the command in their headers"
  exit 1
fi

# Build the bench. Registers and memories start at zero unless a run asks for
# random values.
mkdir -p "$OUT"
echo "tile bench: building $FILE_LIST into $OUT/obj"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module ofe_tile_tb \
    --Mdir "$OUT/obj" -f "$FILE_LIST" -o Vofe_tile_tb > "$OUT/build.log" 2>&1; then
  tail -n 40 "$OUT/build.log"
  echo "tile bench: build failed, see $OUT/build.log"
  exit 1
fi

passed=0
failed=0
summary=()

# Run one entry and judge it by its exit status and its last line
run_one() {
  local start=$1
  local run=$2
  local start_args=$3
  local name log run_started status seconds last verdict cycles line
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$OUT/${start}_$name.log"
  echo "tile bench: running $run from the $start start"
  run_started=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$OUT/obj/Vofe_tile_tb" $start_args $run +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_started" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    grep -m 5 "^ERROR\|%Fatal\|%Error" "$log"
  fi
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
  line=$(printf '%-4s  %-7s  %-60s  %6s cycles  %5.2f s' "$verdict" "$start" "$run" "${cycles:-?}" "$seconds")
  echo "tile bench: $line"
  summary+=("$line")
}

# Run each entry as sign-off runs it, then again from random registers and
# memories. Seed 4 starts the lanes in a state that breaks their rate before
# the reset has acted.
started=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  run_one signoff "$run" ""
done
for run in "${RUNS[@]}"; do
  run_one random "$run" "+verilator+rand+reset+2 +verilator+seed+4"
done
total=$(echo "$(date +%s.%N) - $started" | bc)

# Print the summary
echo
echo "tile bench summary"
printf '  %s\n' "${summary[@]}"
printf '  %d passed, %d failed, %.1f s of runs\n' "$passed" "$failed" "$total"
[ "$failed" -eq 0 ]

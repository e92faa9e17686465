#!/usr/bin/env bash
# Controls of the design's rate assertions: each must stop a run of a copy of
# the RTL that breaks its rate

set -u -o pipefail

cd "$(dirname "$0")/.."
out=build/assertion_controls
rm -rf "$out"
mkdir -p "$out"
failures=0

# copy_rtl NAME FILE SED: copy the RTL into $out/NAME/rtl and apply one edit
copy_rtl() {
  local name=$1 file=$2 edit=$3
  mkdir -p "$out/$name/rtl"
  cp rtl/*.sv "$out/$name/rtl/"
  sed -i -e "$edit" "$out/$name/rtl/$file"
  if cmp -s "rtl/$file" "$out/$name/rtl/$file"; then
    echo "assertion_controls: $name: the edit of $file changed nothing"
    exit 1
  fi
  diff "rtl/$file" "$out/$name/rtl/$file" | sed -n "s/^\([<>]\)/assertion_controls:   $file \1/p"
}

# expect_stop NAME LOG STATUS LABEL: the run must end with an error on the assertion LABEL
expect_stop() {
  local name=$1 log=$2 status=$3 label=$4
  if [ "$status" -ne 0 ] && grep -q "Assertion failed.*$label" "$log"; then
    echo "assertion_controls: $name: stopped on $label, as expected: $(grep -m 1 "Assertion failed" "$log")"
  else
    echo "assertion_controls: $name: FAIL, the run did not stop on $label (exit status $status, see $log)"
    failures=$((failures + 1))
  fi
}

# The lane's rate: the tile's sequencer opens a slot in every cycle
copy_rtl lane ofe_tile_seq.sv 's/^  assign slot_o = active && !phase;/  assign slot_o = active;/'
sed -e "s|^rtl/|$out/lane/rtl/|" tb/tile/ofe_tile_tb.f > "$out/lane/files.f"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ofe_tile_tb \
     --Mdir "$out/lane/obj" -f "$out/lane/files.f" -o Vofe_tile_tb > "$out/lane/build.log" 2>&1; then
  run=$(python3 -c 'import json; print(json.load(open("designs/ofe_tile.json"))["bench"]["plusargs"][0])')
  # shellcheck disable=SC2086
  timeout 300 "$out/lane/obj/Vofe_tile_tb" $run +period_ns=0.694 > "$out/lane/run.log" 2>&1
  expect_stop "lane, tile bench $run" "$out/lane/run.log" $? a_front_rate
else
  echo "assertion_controls: lane: FAIL, the tile bench did not build (see $out/lane/build.log)"
  failures=$((failures + 1))
fi

# The warp unit's rate: a request goes out in every cycle
copy_rtl warp ofe_warp.sv 's/^  assign tick_next = issuing & ~issue_tick;/  assign tick_next = issuing;/'
sed -e "s|^rtl/|$out/warp/rtl/|" tests/unit/warp/files.f > "$out/warp/files.f"
if python3 tests/unit/warp/warp_vectors.py --out "$out/warp/vectors" --seed 1 > "$out/warp/vectors.log" 2>&1 \
   && verilator --binary --timing --assert -j 4 --top-module tb -f "$out/warp/files.f" \
        --Mdir "$out/warp/obj" -o tb_warp > "$out/warp/build.log" 2>&1; then
  timeout 300 "$out/warp/obj/tb_warp" +vectors="$out/warp/vectors" > "$out/warp/run.log" 2>&1
  expect_stop "warp unit test" "$out/warp/run.log" $? a_word_rate
else
  echo "assertion_controls: warp: FAIL, the vectors or the unit test did not build (see $out/warp)"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "assertion_controls: FAIL"
  exit 1
fi
echo "assertion_controls: PASS"

#!/usr/bin/env bash
# Scan shift through every chain

set -o pipefail

usage() {
  cat <<'EOF'
Usage: scripts/checks/scan_shift.sh --netlist FILE [--netlist FILE]... [--seed N] [--out DIR]

Shifts a pattern through the eight clk_core chains (scan_in[i] to scan_out[i])
and the clk_cfg chain (scan_cfg_in to scan_cfg_out) of an ofe_top netlist in
Verilator, with both clock ports at the 200 MHz shift rate. Give the top's
netlist first and then the tile's. Each chain is flushed with zeros, then a
random pattern that starts with a one is shifted in. The first bit to come
out gives the chain's length in flops, and every later bit must follow the
pattern, inverted when the chain inverts. The lengths of the nine chains
must add up to the scan flops of the netlist, counted through its hierarchy,
so a flop left off every chain fails the check.

Environment:
  VERILATOR   Verilator, or a simulator command that takes its options
              (default verilator)
  THREADS     build jobs (default 4)
  FLOW_HOME   home of the flow scripts, for the platform's cell models

Results go to build/checks/scan/NAME (the first netlist's folder name).

The check was seen to fail on a copy of a stitched tile netlist in which one
flop's scan input was tied low: that chain returned nothing after the flush
and the flop count came up short.
EOF
}

seed=1
out=
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlists+=("$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "scan_shift: unknown argument $1"; echo "scan_shift: FAIL"; exit 2 ;;
  esac
done

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

# Check the tools and inputs
read -r -a verilator <<< "${VERILATOR:-verilator}"
threads=${THREADS:-4}
command -v "${verilator[0]}" > /dev/null || fail "${verilator[0]} not found"
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given (--netlist)"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist not found"
done
out=${out:-build/checks/scan/$(basename "$(dirname "${netlists[0]}")")}
mkdir -p "$out" || fail "cannot make $out"

# Count the scan flops
list_options=(--out-dir "$out" --no-rtl
  --models tb/cells/ICGx2_ASAP7_75t_L.sv tb/macros/fakeram7_256x256.sv tb/macros/fakeram_256x64.sv
  --bench tb/xcheck/ofe_scan_tb.sv)
for netlist in "${netlists[@]}"; do
  list_options+=(--netlist "$netlist")
done
python3 scripts/checks/scan_flops.py --top ofe_top "${netlists[@]}" | tee "$out/scan_flops.log" || fail "cannot count the scan flops"
flops=$(sed -n 's/^SCAN FLOPS \([0-9]*\)$/\1/p' "$out/scan_flops.log")
[ -n "$flops" ] || fail "no flop count"
[ "$flops" -gt 0 ] || fail "the netlist has no scan flops"

# Write the file list
python3 scripts/checks/sim_files.py "${list_options[@]}" || fail "no file list"

# Keep each hardened block a module of its own, so that the twelve tiles are
# compiled once
{
  echo '`verilator_config'
  for block in $(sed -n 's/^ *module *\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "${netlists[@]}" | grep -vx ofe_top); do
    echo "no_inline -module \"$block\""
  done
} > "$out/blocks.vlt"

# Build the bench
echo "scan_shift: building the bench in $out/obj"
"${verilator[@]}" --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique -j "$threads" --top ofe_scan_tb -Mdir "$out/obj" \
  "$out/blocks.vlt" -f "$out/files.f" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the bench did not build"; }

# Shift
log=$out/scan_shift.log
echo "scan_shift: shifting, log in $log"
"$out/obj/Vofe_scan_tb" +max_length=$((flops + 1)) +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  2>&1 | tee "$log"
status=$?

# Judge the run
grep -q '^SCAN PASS$' "$log"
bench_pass=$?
on_chains=$(sed -n 's/^scan: \([0-9]*\) flops on chains$/\1/p' "$log")
[ $status -eq 0 ] || fail "the bench exited with $status"
[ -n "$on_chains" ] || fail "the bench did not report its chains"
[ $bench_pass -eq 0 ] || fail "a chain lost the pattern; $on_chains of $flops scan flops shift"
[ "$on_chains" -eq "$flops" ] || fail "$on_chains flops on the chains, but the netlist has $flops scan flops"
echo "scan_shift: all $flops scan flops shift on nine chains"
echo "scan_shift: PASS"

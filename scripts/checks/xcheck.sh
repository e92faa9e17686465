#!/usr/bin/env bash
# Four-state reset check

set -o pipefail

usage() {
  cat <<'EOF'
Usage: scripts/checks/xcheck.sh [--netlist FILE]... [--rtl-dir DIR] [--bench FILE] [--seed N] [--out DIR]

Simulates ofe_top in four states from power-up, with every register unknown,
through the power-up reset, a core reset alone and a configuration reset
alone. It fails when a control output of ofe_top is unknown at any falling
clk_core edge from the end of the power-up reset on, when a data output is
unknown while its valid is high, when the simulator reports an error or a
failed assertion, or when the run does not finish.

Without --netlist the design is all RTL. --bench takes another copy of the
bench (tb/xcheck/ofe_xcheck_tb.sv by default), such as a patched one that
expects a later release's ID. Give the top's netlist
(build/ofe_top/1_synth.v) to simulate it with the tiles as RTL, and the
tile's netlist as a second --netlist to take the tiles from it as well.
Kit cells get the platform's models, the clock gate and the SRAMs the
project's own (tb/cells, tb/macros).

Environment, as tools/tools.mk sets it:
  SIM                   the four-state simulator, a command that compiles and
                        runs the files of a list given with -f
  SIM_TOP_OPTION        its option that names the top module
  SIM_SEED              its option that sets the seed
  SIM_OPTIONS           its options for every run, such as a thread limit
  SIM_NETLIST_OPTIONS   its options for netlists, such as timing checks off
  FLOW_HOME             home of the flow scripts, for the platform's models

Results go to build/checks/xcheck/NAME (rtl, or the netlist's folder name).

The check was seen to fail on a copy of rtl/ in build/checks/bad_rtl in
which ofe_axil_regs no longer resets bvalid_q: axi_bvalid reads unknown
from the first cycle after the power-up reset.
EOF
}

rtl_dir=rtl
bench=tb/xcheck/ofe_xcheck_tb.sv
seed=1
out=
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlists+=("$2"); shift 2 ;;
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "xcheck: unknown argument $1"; echo "xcheck: FAIL"; exit 2 ;;
  esac
done

fail() {
  echo "xcheck: $*"
  echo "xcheck: FAIL"
  exit 1
}

# Check the tools and inputs
[ -n "$SIM" ] || fail "SIM is not set; it names the four-state simulator (see tools/tools.mk)"
[ -n "$SIM_TOP_OPTION" ] || fail "SIM_TOP_OPTION is not set; it is the simulator's option for the top module"
[ -n "$SIM_SEED" ] || fail "SIM_SEED is not set; it is the simulator's option for the seed"
command -v "${SIM%% *}" > /dev/null || fail "simulator ${SIM%% *} not found"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist not found"
done
[ -s "$bench" ] || fail "bench $bench not found"

# Pick the output folder
if [ -z "$out" ]; then
  if [ ${#netlists[@]} -eq 0 ]; then
    name=rtl
  else
    name=$(basename "$(dirname "${netlists[0]}")")
  fi
  [ "$rtl_dir" = rtl ] || name="${name}_$(basename "$rtl_dir")"
  out=build/checks/xcheck/$name
fi
mkdir -p "$out" || fail "cannot make $out"

# Write the file list
list_options=(--out-dir "$out" --rtl-dir "$rtl_dir"
  --models tb/cells/ICGx2_ASAP7_75t_L.sv tb/macros/fakeram7_256x256.sv tb/macros/fakeram_256x64.sv
  --bench "$bench")
read -r -a sim_options <<< "$SIM_OPTIONS"
for netlist in "${netlists[@]}"; do
  list_options+=(--netlist "$netlist")
done
if [ ${#netlists[@]} -gt 0 ]; then
  read -r -a netlist_options <<< "$SIM_NETLIST_OPTIONS"
  sim_options+=("${netlist_options[@]}")
fi
python3 scripts/checks/sim_files.py "${list_options[@]}" || fail "no file list"

# Run the bench
log=$out/xcheck.log
echo "xcheck: simulating ofe_top from $rtl_dir ${netlists[*]} with seed $seed, log in $log"
read -r -a sim_command <<< "$SIM"
"${sim_command[@]}" -f "$out/files.f" $SIM_TOP_OPTION ofe_xcheck_tb $SIM_SEED "$seed" "${sim_options[@]}" 2>&1 | tee "$log"
status=$?

# Judge the run
sim_errors=$(grep -c '^ERROR' "$log")
if [ "$sim_errors" -gt 0 ]; then
  echo "xcheck: the simulator reported $sim_errors errors:"
  grep -A1 '^ERROR' "$log" | head -20
fi
grep -q '^XCHECK PASS$' "$log"
bench_pass=$?
if [ $status -ne 0 ] || [ "$sim_errors" -gt 0 ] || [ $bench_pass -ne 0 ]; then
  summary=$(grep -m1 "^xcheck: [0-9]* samples" "$log" | sed "s/^xcheck: //")
  fail "${summary:-the bench did not finish} (simulator exit $status)"
fi
echo "xcheck: $(grep -m1 '^xcheck: [0-9]* samples' "$log" | sed 's/^xcheck: //')"
echo "xcheck: PASS"

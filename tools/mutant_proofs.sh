#!/usr/bin/env bash
# Equivalence proofs of surviving mutants

set -euo pipefail

say() {
  echo "mutant_proofs: $*"
}

fail() {
  echo "mutant_proofs: $*"
  echo "mutant_proofs: FAIL"
  exit 1
}

# Check the settings from make
for name in RTL_FILES LIB_SLOW THREADS SYNTH EQUIV_RUN EQUIV_BUDGET; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
# Wrappers that read a module as its neighbours read it, from make's PROOF_FILES
for file in $RTL_FILES ${PROOF_FILES:-} $LIB_SLOW; do
  [ -f "$file" ] || fail "missing $file"
done

# Work in the resolved folder, since the checker refuses a path through a link
root=$(pwd)
mkdir -p build/mutant_proofs
work=$(readlink -f build/mutant_proofs)
selected=${MUTANTS:-}
proved=0
controls=0

# The period only steers the mapping of the mutated copy
period_ps=694

# check NAME VERDICT MODULE RESET:CYCLES HELD [FILE SED]...
#   VERDICT is equal for a proof, or differs for a mutant that a test kills
check() {
  local name=$1 verdict=$2 module=$3 reset=$4 held=$5
  shift 5
  if [ -n "$selected" ] && ! [[ " $selected " == *" $name "* ]]; then
    return 0
  fi
  local run=$work/$name
  rm -rf "$run"
  mkdir -p "$run/rtl" "$run/in"
  say "$name: $module, expected $verdict"

  # Copy the RTL and the wrappers, and apply the mutant
  local files=() sources=()
  for file in $RTL_FILES ${PROOF_FILES:-}; do
    cp "$file" "$run/rtl/"
    files+=("$run/rtl/$(basename "$file")")
    sources+=("$file")
  done
  while [ $# -gt 0 ]; do
    local target=$run/rtl/$1
    [ -f "$target" ] || fail "$name: no $1 in RTL_FILES"
    sed -i -e "$2" "$target"
    if cmp -s "$root/rtl/$1" "$target"; then
      fail "$name: the edit of $1 changed nothing: $2"
    fi
    shift 2
  done
  for file in "${sources[@]}"; do
    diff "$root/$file" "$run/rtl/$(basename "$file")" | sed -n "s/^\([<>]\)/mutant_proofs:   $(basename "$file") \1/p" || true
  done

  # Write the original as the reference
  local lib_options=()
  for lib in $LIB_SLOW; do
    lib_options+=(--lib "$lib")
  done
  $SYNTH ref --top "$module" "${lib_options[@]}" --threads "$THREADS" -o "$run/in/ref.v" \
    --findings "$run/in/ref.findings" "${sources[@]}" > "$run/ref.log" 2>&1 \
    || { tail -n 20 "$run/ref.log"; fail "$name: the reference was not written"; }
  [ -s "$run/in/ref.v" ] && [ -f "$run/in/ref.v.boxes" ] || fail "$name: the reference or its boxes file is missing"
  if grep -q '^stop ' "$run/in/ref.findings"; then
    fail "$name: the reference was refused: $(grep '^stop ' "$run/in/ref.findings" | head -n 1)"
  fi

  # Synthesize the mutated copy, keeping its registers
  $SYNTH --top "$module" "${lib_options[@]}" --period $period_ps --same-polarity --registers keep \
    --threads "$THREADS" --effort 1 --stages "$run/in/stages" -o "$run/in/net.v" "${files[@]}" \
    > "$run/synth.log" 2>&1 || { tail -n 20 "$run/synth.log"; fail "$name: the mutated copy was not synthesized"; }
  grep -q 'self-check: proved' "$run/synth.log" || fail "$name: synthesis did not prove its netlist equal to the mutated copy"

  # Write the job: both designs from the same reset, then compared at every port in every cycle
  local quoted_libs=""
  for lib in $LIB_SLOW; do
    quoted_libs="$quoted_libs${quoted_libs:+, }'$lib'"
  done
  local constants=""
  for port in $held; do
    constants="$constants${constants:+, }$port: 0"
  done
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$module'"
    echo "verilog_design2_top: '$module'"
    echo "liberty_files: [$quoted_libs]"
    echo "mode: reset"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core']"
    echo "reset: {${reset%%:*}: 0}"
    echo "reset_cycles: ${reset##*:}"
    echo "constants: {$constants}"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
  } > "$run/job.yaml"

  # Run the check, stopped outright if it overruns its own budget by two minutes
  local start=$SECONDS status=0
  (cd "$run" && timeout $((EQUIV_BUDGET + 120)) $EQUIV_RUN job.yaml) > "$run/equiv.out" 2>&1 || status=$?
  say "$name: finished in $((SECONDS - start)) s with exit code $status"
  grep -E 'Verdict|Found difference' "$run/equiv.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-600 \
    | sed 's/^/mutant_proofs:   /' || true

  # A control passes only on a difference, a proof only on a full proof
  if [ "$verdict" = differs ]; then
    [ $status -eq 1 ] || fail "$name: the checker did not find the difference that a test sees (see $run/equiv.out)"
    controls=$((controls + 1))
    return 0
  fi
  case $status in
    0) ;;
    1) fail "$name: the mutant changes an output (see $run/equiv.log)" ;;
    2) fail "$name: no answer within the budget, so the mutant is not proved equal (see $run/equiv.log)" ;;
    124) fail "$name: stopped after $((EQUIV_BUDGET + 120)) s" ;;
    *) tail -n 20 "$run/equiv.out"; fail "$name: the check could not run" ;;
  esac
  python3 - "$run/report.json" <<'EOF' || fail "$name: the report does not show a full proof"
import json
import sys
report = json.load(open(sys.argv[1]))
points = [design["compare_points"] for design in report["designs"]]
sys.exit(report["verdict"] != "EQUIVALENT"
         or any(side[key] for side in points for key in ("open", "agreed_open", "broken")))
EOF
  proved=$((proved + 1))
}

# Tile mutant 12: the flush count steps in every cycle but its own slots
check flush_count equal ofe_tile_seq rst_n:1 "" \
  ofe_tile_seq.sv '139s/if (slot_o && !reading)/if (!(slot_o \&\& !reading))/'

# Tile mutant 91 and top mutant 28: the row buffer gate's reset term stuck at 0. At the ports of
# ofe_tile_feed the row buffer shows what the reset no longer loads; as the lanes read it, only
# with front_valid_o, nothing changes.
check row_gate_reset equal ofe_tile_feed_read rst_n:1 test_en_i \
  ofe_tile_feed.sv '58s/\.reset_i   (!rst_n),/.reset_i   (1'"'"'b0),/'

# The same mutant differs at the plain ports of ofe_tile_feed
check row_gate_reset_ports differs ofe_tile_feed rst_n:1 test_en_i \
  ofe_tile_feed.sv '58s/\.reset_i   (!rst_n),/.reset_i   (1'"'"'b0),/'

# The row buffer gate's enable stuck at 0, which every run kills, differs as the lanes read it
check row_gate_enable_read differs ofe_tile_feed_read rst_n:1 test_en_i \
  ofe_tile_feed.sv '57s/\.enable_i  (shift),/.enable_i  (1'"'"'b0),/'

# Tile mutant 109, which the narrow run kills
check write_macro_swap differs ofe_tile_seq rst_n:1 "" \
  ofe_tile_seq.sv "161s/write_count == 8'd255/!(write_count == 8'd255)/"

[ $((proved + controls)) -gt 0 ] || fail "no mutant matches MUTANTS=$selected"
say "$proved proved equal, $controls controls found to differ"
say "PASS"

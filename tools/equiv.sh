#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL

set -euo pipefail

say() {
  echo "equiv: $*"
}

fail() {
  echo "equiv: $*"
  echo "equiv: FAIL"
  exit 1
}

# Check the settings from make
for name in LEVEL DESIGN BUILD RTL_FILES LIB_SLOW SDC_FUNC EQUIV_NETLIST EQUIV_BUDGET THREADS SYNTH EQUIV_RUN; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -f "$EQUIV_NETLIST" ] || fail "no netlist of $LEVEL to check: $EQUIV_NETLIST"
stages=${EQUIV_STAGES:-$BUILD/1_synth_stages}
[ -d "$stages" ] || fail "no synthesis stages in $stages; run make synth LEVEL=$LEVEL"
for file in $RTL_FILES $LIB_SLOW $EQUIV_MACRO_LIBS; do
  [ -f "$file" ] || fail "missing $file"
done

# Hold the RTL list to the design description
if [ -f "designs/$LEVEL.json" ]; then
  python3 - "designs/$LEVEL.json" $RTL_FILES <<'EOF' || fail "RTL_FILES and designs/$LEVEL.json list different files"
import json
import sys
listed = set(json.load(open(sys.argv[1]))["files"])
sys.exit(0 if listed == set(sys.argv[2:]) else 1)
EOF
fi

# Work in the resolved folder, since the checker refuses a path through a link
root=$(pwd)
run=$(readlink -f "$BUILD")/equiv
netlist=$(readlink -f "$EQUIV_NETLIST")
rm -rf "$run/in"
mkdir -p "$run/in"
rm -f "$run/job.yaml" "$run/report.json" "$run/equiv.log"
say "checking $EQUIV_NETLIST against the RTL of $DESIGN in $run"

# Find the clocks in the functional constraints
clocks=$(sed -n 's/^\s*create_clock\b.*\[get_ports \([A-Za-z0-9_]*\)\].*/\1/p' "$SDC_FUNC" | sort -u)
[ -n "$clocks" ] || fail "no clock port in $SDC_FUNC"
say "clocks: $(echo $clocks)"

# Find the scan outputs from the scan segments
removed=$(for pair in ${SCAN_SEGMENTS:-}; do echo "${pair#*:}"; done | sed 's/\[.*//' | sort -u)
say "scan outputs taken off both sides: $(echo ${removed:-none})"

# Write the reference with the hardened blocks as black boxes
reference_options=(--top "$DESIGN" --threads "$THREADS" -o "$run/in/ref.v" --findings "$run/in/ref.findings")
for lib in $LIB_SLOW $EQUIV_MACRO_LIBS; do
  reference_options+=(--lib "$lib")
done
for box in ${BLACKBOXES:-}; do
  reference_options+=(--blackbox "$box")
done
for port in $removed; do
  reference_options+=(--remove-port "$port")
done
say "writing the reference"
$SYNTH ref "${reference_options[@]}" $RTL_FILES > "$run/ref.log" 2>&1 || { tail -n 20 "$run/ref.log"; fail "the reference was not written"; }
[ -s "$run/in/ref.v" ] && [ -f "$run/in/ref.v.boxes" ] || fail "the reference or its boxes file is missing"
if grep -q '^stop ' "$run/in/ref.findings"; then
  fail "the reference was refused: $(grep '^stop ' "$run/in/ref.findings" | head -n 1)"
fi

# Let an unknown value of the RTL take any value where the findings show one
golden_x=free
if grep -q -E '^(x|z|undriven|full_case|parallel_case) ' "$run/in/ref.findings"; then
  golden_x=dont_care
  say "the RTL leaves values open, so they may take any value:"
  grep -E '^(x|z|undriven|full_case|parallel_case) ' "$run/in/ref.findings" | head -n 10 | sed 's/^/equiv:   /'
fi

# Copy the netlist without the scan outputs
if [ -n "$removed" ]; then
  port_options=()
  for port in $removed; do
    port_options+=(--remove "$port")
  done
  python3 "$root/tools/equiv_ports.py" --top "$DESIGN" "${port_options[@]}" "$netlist" "$run/in/net.v" \
    || fail "the netlist copy was not written"
else
  cp "$netlist" "$run/in/net.v"
fi

# Copy the synthesis stages as hints, each stage with the black boxes defined
cp -r "$stages" "$run/in/stages"
if grep -q '^module ' "$run/in/ref.v.boxes"; then
  for stage in $(awk '$1 == "stage" { print $3 }' "$run/in/stages/ladder.txt"); do
    case $stage in
      *.gz) gzip -c "$run/in/ref.v.boxes" >> "$run/in/stages/$stage" ;;
      *) cat "$run/in/ref.v.boxes" >> "$run/in/stages/$stage" ;;
    esac
  done
fi

# Write the job
quoted() {
  local list=""
  for word in "$@"; do
    list="$list${list:+, }'$word'"
  done
  echo "[$list]"
}
held=""
for port in $EQUIV_HELD; do
  held="$held${held:+, }$port: 0"
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: $(quoted $LIB_SLOW $EQUIV_MACRO_LIBS)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted $clocks)"
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {$held}"
  echo "ignored_cells: $(quoted $EQUIV_IGNORED)"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$run/job.yaml"

# Run the check, stopped outright if it overruns its own budget by two minutes
say "running the check, budget $EQUIV_BUDGET s"
start=$SECONDS
status=0
(cd "$run" && timeout $((EQUIV_BUDGET + 120)) $EQUIV_RUN job.yaml) > "$run/equiv.out" 2>&1 || status=$?
say "finished in $((SECONDS - start)) s with exit code $status"
grep -E 'Verdict|Found difference|diagnosis' "$run/equiv.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-1200 | sed 's/^/equiv:   /' || true

# Pass only on a full proof
case $status in
  0) ;;
  1) fail "the netlist differs from the RTL (see $run/equiv.log)" ;;
  2) fail "no answer within the budget, so the netlist is not proved (see $run/equiv.log)" ;;
  124) fail "stopped after $((EQUIV_BUDGET + 120)) s" ;;
  *) tail -n 20 "$run/equiv.out"; fail "the check could not run" ;;
esac

# Refuse a pass that leaves any compare point open
python3 - "$run/report.json" <<'EOF' || fail "the report does not show a full proof"
import json
import sys
report = json.load(open(sys.argv[1]))
points = [design["compare_points"] for design in report["designs"]]
sys.exit(report["verdict"] != "EQUIVALENT"
         or any(side[key] for side in points for key in ("open", "agreed_open", "broken")))
EOF
say "PASS"

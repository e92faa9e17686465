#!/usr/bin/env bash
# Top-level unit benches

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top/unit
mkdir -p "$build"
cd "$root"

common=(
  rtl/ofe_sync.sv
  rtl/ofe_clk_gate.sv
  tb/cells/ICGx2_ASAP7_75t_L.sv
  rtl/ofe_reset_sync.sv
  rtl/ofe_event_hold.sv
)

declare -A sources
sources[axil_regs]="rtl/ofe_axil_regs.sv"
sources[isp_rx]="rtl/ofe_reset_ctrl.sv rtl/ofe_isp_rx.sv tb/macros/fakeram_256x64.sv rtl/ofe_sram_256x64.sv rtl/ofe_frame_buf.sv"
sources[npu_tx]="rtl/ofe_reset_ctrl.sv rtl/ofe_npu_tx.sv"

benches=${*:-axil_regs isp_rx npu_tx}
passed=0
failed=0

for bench in $benches; do
  echo "== $bench: building"
  log=$build/$bench.log

  # Build the bench
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${bench}_tb" -Mdir "$build/$bench" -o "${bench}_tb" \
      "${common[@]}" ${sources[$bench]} "tests/unit/top/${bench}_tb.sv" > "$log" 2>&1; then
    echo "== $bench: build failed, see $log"
    failed=$((failed + 1))
    continue
  fi

  # Run it; the last line must be PASS
  echo "== $bench: running"
  "$build/$bench/${bench}_tb" 2>&1 | tee -a "$log"
  if tail -n 5 "$log" | grep -q "^PASS $bench" && ! grep -q "^ERROR\|^FAIL\|%Error" "$log"; then
    echo "== $bench: PASS"
    passed=$((passed + 1))
  else
    echo "== $bench: FAIL"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

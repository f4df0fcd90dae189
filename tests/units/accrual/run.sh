#!/usr/bin/env bash
# Build and run the accrual unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/units/accrual"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"

for file in "$root/model/pricing_model.sv" "$cells"; do
  [ -f "$file" ] || { echo "accrual: missing $file"; echo "accrual: FAIL"; exit 1; }
done

echo "accrual: building in build/units/accrual"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module accrual_tb --Mdir "$build" -o accrual_tb \
  "$root/model/pricing_model.sv" \
  "$root/rtl/carry_save_tree.sv" "$root/rtl/clock_gate.sv" "$root/rtl/accrual_unit.sv" \
  "$root/tests/units/accrual/accrual_tb.sv" -v "$cells" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "accrual: build failed"; echo "accrual: FAIL"; exit 1; }

echo "accrual: running"
cd "$root"
timeout 60 "$build/accrual_tb" "+seed=${SEED:-1}" | tee "$build/run.log"

# pass only on a closing PASS line
if ! grep -v '^- ' "$build/run.log" | tail -n 1 | grep -q '^accrual: PASS$'; then
  echo "accrual: FAIL"
  exit 1
fi

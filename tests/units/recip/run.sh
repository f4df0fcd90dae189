#!/usr/bin/env bash
# Build and run the reciprocal unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/units/recip"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"

for file in "$root/model/pricing_model.sv" "$cells"; do
  [ -f "$file" ] || { echo "recip: missing $file"; echo "recip: FAIL"; exit 1; }
done

echo "recip: building in build/units/recip"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module recip_tb --Mdir "$build" -o recip_tb \
  "$root/model/pricing_model.sv" \
  "$root/rtl/carry_save_tree.sv" "$root/rtl/clock_gate.sv" "$root/rtl/reciprocal_unit.sv" \
  "$root/tests/units/recip/recip_tb.sv" -v "$cells" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "recip: build failed"; echo "recip: FAIL"; exit 1; }

echo "recip: running"
cd "$root"
timeout 60 "$build/recip_tb" "+seed=${SEED:-1}" | tee "$build/run.log"

# pass only on a closing PASS line
if ! grep -v '^- ' "$build/run.log" | tail -n 1 | grep -q '^recip: PASS$'; then
  echo "recip: FAIL"
  exit 1
fi

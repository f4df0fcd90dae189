#!/usr/bin/env bash
# Build and run the pricing lane testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/units/lane"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"

for file in "$root/model/pricing_model.sv" "$cells"; do
  [ -f "$file" ] || { echo "lane: missing $file"; echo "lane: FAIL"; exit 1; }
done

echo "lane: building in build/units/lane"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module lane_tb --Mdir "$build" -o lane_tb \
  "$root/model/pricing_model.sv" \
  "$root/rtl/carry_save_tree.sv" "$root/rtl/clock_gate.sv" "$root/rtl/pricing_lane.sv" \
  "$root/tests/units/lane/lane_tb.sv" -v "$cells" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "lane: build failed"; echo "lane: FAIL"; exit 1; }

echo "lane: running"
cd "$root"
timeout 60 "$build/lane_tb" "+seed=${SEED:-1}" | tee "$build/run.log"

# pass only on a closing PASS line
if ! grep -v '^- ' "$build/run.log" | tail -n 1 | grep -q '^lane: PASS$'; then
  echo "lane: FAIL"
  exit 1
fi

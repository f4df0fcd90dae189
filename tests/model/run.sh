#!/usr/bin/env bash
# Build and run the reference model testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/model"
mkdir -p "$build"

echo "model: building in build/model"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-UNUSEDSIGNAL \
  --top-module model_tb --Mdir "$build" -o model_tb \
  "$root/model/pricing_model.sv" "$root/tests/model/model_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "model: build failed"; exit 1; }

echo "model: running"
cd "$root"
timeout 60 "$build/model_tb" +verilator+quiet | grep -v 'Verilog \$finish' | tee "$build/run.log"

# pass only on a closing line with no failure
if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"; then
  echo "model: FAIL"
  exit 1
fi

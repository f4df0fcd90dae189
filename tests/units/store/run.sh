#!/usr/bin/env bash
# Request store unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/units/store
mkdir -p "$build"
cd "$root"

echo "store: building with the simulator"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module request_store_tb -Mdir "$build/obj" \
  model/ICGx1_ASAP7_75t_R.sv model/fakeram_256x64.sv \
  rtl/clock_gate.sv rtl/sram_256x64.sv rtl/request_store.sv \
  tests/units/store/request_store_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "FAIL: build"; exit 1; }

echo "store: running"
"$build/obj/Vrequest_store_tb" +verilator+quiet | tee "$build/run.log"
grep -q '^PASS:' "$build/run.log" && ! grep -q '^FAIL' "$build/run.log"

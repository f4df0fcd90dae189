#!/usr/bin/env bash
# Request intake unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/units/intake
mkdir -p "$build"
cd "$root"

echo "intake: building with the simulator"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module request_intake_tb -Mdir "$build/obj" \
  model/pricing_model.sv model/ICGx1_ASAP7_75t_R.sv model/fakeram_256x128.sv model/fakeram_256x64.sv \
  rtl/clock_gate.sv rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/reset_synchronizer.sv \
  rtl/terms_table.sv rtl/request_store.sv rtl/request_intake.sv \
  tests/units/intake/request_intake_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "FAIL: build"; exit 1; }

echo "intake: running"
"$build/obj/Vrequest_intake_tb" +verilator+quiet | tee "$build/run.log"
grep -q '^PASS:' "$build/run.log" && ! grep -q '^FAIL' "$build/run.log"

#!/usr/bin/env bash
# Terms table unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/units/terms
mkdir -p "$build"
cd "$root"

echo "terms: building with the simulator"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module terms_table_tb -Mdir "$build/obj" \
  model/ICGx1_ASAP7_75t_R.sv model/fakeram_256x128.sv \
  rtl/clock_gate.sv rtl/sram_256x128.sv rtl/terms_table.sv \
  tests/units/terms/terms_table_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "FAIL: build"; exit 1; }

echo "terms: running"
"$build/obj/Vterms_table_tb" +verilator+quiet | tee "$build/run.log"
grep -q '^PASS:' "$build/run.log" && ! grep -q '^FAIL' "$build/run.log"

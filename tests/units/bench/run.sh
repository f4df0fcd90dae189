#!/usr/bin/env bash
# Benchmark table unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/units/bench
mkdir -p "$build"
cd "$root"

echo "bench: building with the simulator"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module benchmark_table_tb -Mdir "$build/obj" \
  model/ICGx1_ASAP7_75t_R.sv model/fakeram7_128x64.sv \
  rtl/clock_gate.sv rtl/sram_128x64.sv rtl/benchmark_table.sv \
  tests/units/bench/benchmark_table_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "FAIL: build"; exit 1; }

echo "bench: running"
"$build/obj/Vbenchmark_table_tb" +verilator+quiet | tee "$build/run.log"
grep -q '^PASS:' "$build/run.log" && ! grep -q '^FAIL' "$build/run.log"

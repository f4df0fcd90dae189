#!/usr/bin/env bash
# Quote output unit test, with two and three lanes
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

for lanes in 2 3; do
  build=$root/build/units/quote/lanes$lanes
  mkdir -p "$build"

  echo "quote: building with the simulator, $lanes lanes"
  verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module quote_output_tb -GLANES=$lanes -Mdir "$build/obj" \
    model/pricing_model.sv model/ICGx1_ASAP7_75t_R.sv \
    rtl/clock_gate.sv rtl/reset_synchronizer.sv rtl/quote_output.sv \
    tests/units/quote/quote_output_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "FAIL: build"; exit 1; }

  echo "quote: running, $lanes lanes"
  "$build/obj/Vquote_output_tb" +verilator+quiet | tee "$build/run.log"
  grep -q '^PASS:' "$build/run.log" && ! grep -q '^FAIL' "$build/run.log"
done

#!/usr/bin/env bash
# Whole-top lint, elaboration and smoke simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/units/top
mkdir -p "$build"
cd "$root"

models="model/ICGx1_ASAP7_75t_R.sv model/fakeram_256x128.sv model/fakeram_256x64.sv model/fakeram7_128x64.sv"
rtl=$(ls rtl/*.sv)
status=0

echo "top: lint with the simulator (-Wall)"
if verilator --lint-only -Wall -Wno-fatal --top-module pricing_engine $models $rtl > "$build/lint.log" 2>&1; then
  warnings=$(grep -c '^%Warning' "$build/lint.log" || true)
  echo "top: lint clean of errors, $warnings warnings (see build/units/top/lint.log)"
  grep '^%Warning' "$build/lint.log" | sed -E 's/^%Warning-([A-Z]+): ([^:]+):.*/\2 \1/' | sort | uniq -c | sort -rn | head -20 || true
else
  grep '^%Error' "$build/lint.log" | head -20
  echo "top: lint FAILED"
  status=1
fi

# The synthesis tool's reader runs through the hook in tools/, which keeps its commands and options.
reader=${READ_RTL:-tools/read_rtl.sh}
echo "top: reading and elaborating as synthesis does ($reader)"
if [ ! -x "$reader" ]; then
  echo "top: $reader is missing, so the synthesis reader did not run: FAILED"
  status=1
elif "$reader" pricing_engine "$build/reader" $models -- $rtl; then
  echo "top: the synthesis reader accepts and elaborates the top"
else
  echo "top: synthesis reader FAILED"
  status=1
fi

echo "top: building the smoke test with the simulator"
if verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
     --top-module pricing_engine_smoke_tb -Mdir "$build/obj" \
     model/pricing_model.sv $models $rtl tests/units/top/pricing_engine_smoke_tb.sv > "$build/build.log" 2>&1; then
  echo "top: running the smoke test"
  "$build/obj/Vpricing_engine_smoke_tb" +verilator+quiet | tee "$build/run.log" || true
  if ! grep -q '^PASS:' "$build/run.log" || grep -q '^FAIL' "$build/run.log"; then
    status=1
  fi
else
  grep '^%Error' "$build/build.log" | head -20
  echo "FAIL: smoke test build"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "top: PASS"
else
  echo "top: FAIL"
fi
exit $status

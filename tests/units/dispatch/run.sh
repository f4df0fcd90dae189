#!/usr/bin/env bash
# Build and run the dispatcher unit test, with unit stand-ins and with the real units
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/units/dispatch"

common=(
  "$root/model/pricing_model.sv"
  "$root/model/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/dispatcher.sv"
)
standins=(
  "$here/accrual_standin.sv"
  "$here/recip_standin.sv"
  "$here/lane_standin.sv"
)
units=(
  "$root/rtl/carry_save_tree.sv"
  "$root/rtl/accrual_unit.sv"
  "$root/rtl/reciprocal_unit.sv"
  "$root/rtl/pricing_lane.sv"
)

for file in "${common[@]}" "${standins[@]}" "${units[@]}"; do
  [ -f "$file" ] || { echo "dispatch: missing $file"; echo "dispatch: FAIL"; exit 1; }
done

status=0
for config in standin real; do
  build="$root/build/units/dispatch/$config"
  mkdir -p "$build"
  if [ "$config" = real ]; then
    sources=("${common[@]}" "${units[@]}")
    defines=(+define+REAL_UNITS)
  else
    sources=("${common[@]}" "${standins[@]}")
    defines=()
  fi

  echo "dispatch: building with the $config units in build/units/dispatch/$config"
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      "${defines[@]}" --top-module dispatch_tb --Mdir "$build" -o dispatch_tb \
      "${sources[@]}" "$here/dispatch_tb.sv" > "$build/build.log" 2>&1; then
    cat "$build/build.log"
    echo "dispatch: build failed"
    status=1
    continue
  fi

  echo "dispatch: running with the $config units"
  (cd "$root" && timeout 60 "$build/dispatch_tb" "+verilator+seed+${SEED:-1}") | tee "$build/run.log" || true

  # pass only on a closing line with no failure
  if ! grep -v '^- ' "$build/run.log" | tail -n 1 | grep -Eq '^dispatch: [0-9]+ passed, 0 failed$'; then
    echo "dispatch: $config units failed"
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "dispatch: FAIL"
  exit 1
fi
echo "dispatch: PASS"

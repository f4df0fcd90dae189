#!/bin/sh
# Ring node and control registers unit test
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/units/ring
# Seeds and phases of the ring clock against the main clock, in picoseconds
runs=${1:-"1:3217 2:500 3:9100 4:7462"}

mkdir -p "$build"
cd "$root"

echo "building the ring unit test in $build"
verilator --binary --timing --assert --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ring_tb --Mdir "$build/obj" -o ring_tb \
  model/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv \
  rtl/ring_node.sv rtl/control_registers.sv tests/units/ring/ring_tb.sv > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; echo "FAIL ring unit test, build"; exit 1; }

for run in $runs; do
  seed=${run%%:*}
  phase=${run#*:}
  echo "running with seed $seed and ring clock phase $phase ps"
  "$build/obj/ring_tb" +verilator+quiet +seed="$seed" +phase="$phase" | tee "$build/run_$seed.log"
  grep -E "^(PASS|FAIL)" "$build/run_$seed.log" | tail -1 | grep -q "^PASS" || { echo "FAIL ring unit test, seed $seed"; exit 1; }
done
echo "PASS ring unit test"

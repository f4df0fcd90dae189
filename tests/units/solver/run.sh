#!/bin/sh
# Tick solver unit test
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/units/solver
seeds=${1:-"1 2 3"}

mkdir -p "$build"
cd "$root"

# Build both benches side by side, two compile jobs each, to stay within four threads.
echo "building the solver unit test and the engine test in $build"
verilator --binary --timing --threads 1 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module solver_tb --Mdir "$build/obj" -o solver_tb \
  model/pricing_model.sv model/ICGx1_ASAP7_75t_R.sv \
  rtl/clock_gate.sv rtl/carry_save_tree.sv rtl/data_register.sv rtl/solver_multiplier.sv rtl/tick_solver.sv \
  tests/units/solver/multiplier_check.sv tests/units/solver/solver_tb.sv > "$build/build.log" 2>&1 &
solver_build=$!

# The engine test runs the solver with the real tables, shared units and lanes of rtl/.
verilator --binary --timing --threads 1 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module engine_tb --Mdir "$build/engine" -o engine_tb \
  model/pricing_model.sv model/ICGx1_ASAP7_75t_R.sv \
  model/fakeram_256x128.sv model/fakeram_256x64.sv model/fakeram7_128x64.sv \
  rtl/*.sv tests/units/solver/engine_tb.sv > "$build/engine_build.log" 2>&1 &
engine_build=$!

wait $solver_build || { tail -40 "$build/build.log"; echo "FAIL solver unit test, build"; exit 1; }
wait $engine_build || { tail -40 "$build/engine_build.log"; echo "FAIL solver unit test, engine build"; exit 1; }

for seed in $seeds; do
  echo "running the solver test with seed $seed"
  "$build/obj/solver_tb" +verilator+quiet +seed="$seed" | tee "$build/run_$seed.log"
  grep -E "^(PASS|FAIL)" "$build/run_$seed.log" | tail -1 | grep -q "^PASS" || { echo "FAIL solver unit test, seed $seed"; exit 1; }
done

echo "running the engine test"
"$build/engine/engine_tb" +verilator+quiet | tee "$build/engine.log"
grep -E "^(PASS|FAIL)" "$build/engine.log" | tail -1 | grep -q "^PASS" || { echo "FAIL solver unit test, engine"; exit 1; }
echo "PASS solver unit test"

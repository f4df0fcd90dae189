#!/usr/bin/env bash
# Testbench build and runs
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb
threads=${TB_THREADS:-1}
mkdir -p "$build/logs"

# read the RTL order, the runs and the clock period from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
models=(model/fakeram_256x128.sv model/fakeram_256x64.sv model/fakeram7_128x64.sv model/ICGx1_ASAP7_75t_R.sv)

# build once
echo "building the testbench in $build/obj with $threads thread(s)"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --threads "$threads" -j 8 \
    --Mdir "$build/obj" -Itb -Itests/cases --top-module pricing_engine_tb \
    "${rtl[@]}" "${models[@]}" model/pricing_model.sv tb/pricing_engine_tb.sv > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "testbench build FAILED"
  exit 1
fi
printf 'built in %.0f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# run each entry with the clock period appended, as sign-off does
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if "$build/obj/Vpricing_engine_tb" $plusargs "+period_ns=$period" > "$log" 2>&1; then
    code=0
  else
    code=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # the bench's last line must be BENCH PASS, with no failure anywhere
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ $code -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
  printf '%-50s %s %6.2f s %s\n' "$name" "$result" "$seconds" "$figure"
  if [[ $result == FAIL ]]; then
    grep 'MISMATCH\|BENCH FAIL\|%Error' "$log" | head -5 | sed 's/^/    /'
  fi
done
printf 'all runs: %.2f s of simulation, %d of %d failed\n' "$total" "$failed" "${#runs[@]}"
[[ $failed -eq 0 ]]

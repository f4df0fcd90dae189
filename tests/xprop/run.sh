#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-}
simulator=${SIMULATE:-tools/simulate.sh}
scenarios=(together main_first ring_first)
time_limit=${XPROP_TIME_LIMIT:-600}

stop() {
  echo "FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

if [ -n "$netlist" ]; then
  build=${XPROP_OUT:-build/checks/xprop_netlist}
  mode=--netlist
else
  build=${XPROP_OUT:-build/checks/xprop}
  mode=
fi
rm -rf "$build"
mkdir -p "$build"

[ -x "$simulator" ] || stop "the simulator hook $simulator is missing"

# list the sources
sources=$build/sources.f
models="model/fakeram_256x128.sv model/fakeram_256x64.sv model/fakeram7_128x64.sv"
if [ -z "$netlist" ]; then
  echo "xprop: RTL of design.json"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json > "$sources" \
    || stop "cannot read design.json"
  printf '%s\n' $models model/ICGx1_ASAP7_75t_R.sv >> "$sources"
else
  [ -f "$netlist" ] || stop "no netlist $netlist"
  echo "xprop: netlist $netlist ($(date -r "$netlist" '+%F %T'))"

  # Make LVT and SLVT copies of the kit's cell models, which come in RVT only, in the build folder.
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  ls "$cells"/asap7sc7p5t_*.v > /dev/null 2>&1 || stop "no cell models in $cells"
  mkdir -p "$build/cells"
  for model in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
    name=$(basename "$model" .v)
    cp "$model" "$build/cells/${name}_R.v"
    for flavor in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$build/cells/${name}_$flavor.v"
    done
  done
  ls "$build"/cells/*.v > "$sources"
  printf '%s\n' $models "$netlist" >> "$sources"
fi
echo tests/xprop/xprop_tb.sv >> "$sources"
for file in $(cat "$sources"); do
  [ -f "$file" ] || stop "source $file is missing"
done

# run each scenario from X
passed=0
failed=0
for scenario in "${scenarios[@]}"; do
  log=$build/$scenario.log
  echo "xprop: scenario $scenario, log in $log"
  start=$(date +%s)
  set +e
  timeout "$time_limit" "$simulator" $mode xprop_tb "$sources" +scenario="$scenario" 2>&1 \
    | tee "$log" | grep --line-buffered -E '^(xprop|PASS|FAIL):'
  status=${PIPESTATUS[0]}
  set -e
  echo "xprop: scenario $scenario took $(( $(date +%s) - start )) s"

  scenario_passed=$(grep -c '^PASS:' "$log" || true)
  scenario_failed=$(grep -c '^FAIL:' "$log" || true)
  if ! grep -Eq "^xprop: $scenario: [0-9]+ passed, [0-9]+ failed$" "$log"; then
    tail -n 20 "$log"
    echo "FAIL: $scenario: the simulation did not finish (exit $status)"
    scenario_failed=$(( scenario_failed + 1 ))
  elif [ "$status" -ne 0 ]; then
    grep -iE 'error|assert' "$log" | head -n 10 || true
    echo "FAIL: $scenario: the simulator exited with $status"
    scenario_failed=$(( scenario_failed + 1 ))
  fi
  passed=$(( passed + scenario_passed ))
  failed=$(( failed + scenario_failed ))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

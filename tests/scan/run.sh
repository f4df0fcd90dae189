#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-$(ls -t build/flow/final/*.v build/flow/*.v 2>/dev/null | head -n 1 || true)}
simulator=${SIMULATE:-tools/simulate.sh}
time_limit=${SCAN_TIME_LIMIT:-600}
build=${SCAN_OUT:-build/checks/scan}

stop() {
  echo "FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"
[ -x "$simulator" ] || stop "the simulator hook $simulator is missing"
[ -n "$netlist" ] && [ -f "$netlist" ] || stop "no stitched netlist (${netlist:-none in build/flow})"
echo "scan: netlist $netlist ($(date -r "$netlist" '+%F %T'))"

# trace the chains
start=$(date +%s)
python3 tests/scan/trace_chains.py "$netlist" --plusargs "$build/chains.args" | tee "$build/trace.log" \
  || stop "the chain trace did not run"
echo "scan: trace took $(( $(date +%s) - start )) s"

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

# list the sources
sources=$build/sources.f
ls "$build"/cells/*.v > "$sources"
printf '%s\n' model/fakeram_256x128.sv model/fakeram_256x64.sv model/fakeram7_128x64.sv \
  "$netlist" tests/scan/scan_shift_tb.sv >> "$sources"
for file in $(cat "$sources"); do
  [ -f "$file" ] || stop "source $file is missing"
done

# shift with the clocks aligned and with ring_clk 2.5 ns ahead of clk
passed=$(grep -c '^PASS:' "$build/trace.log" || true)
failed=$(grep -c '^FAIL:' "$build/trace.log" || true)
for delay in 0 7500; do
  log=$build/shift_$delay.log
  echo "scan: shifting with ring_clk delayed by $delay ps, log in $log"
  start=$(date +%s)
  set +e
  timeout "$time_limit" "$simulator" --netlist scan_shift_tb "$sources" $(cat "$build/chains.args") \
    +ring_delay_ps=$delay 2>&1 | tee "$log" | grep --line-buffered -E '^(scan|PASS|FAIL):'
  status=${PIPESTATUS[0]}
  set -e
  echo "scan: shift simulation took $(( $(date +%s) - start )) s"

  passed=$(( passed + $(grep -c '^PASS:' "$log" || true) ))
  failed=$(( failed + $(grep -c '^FAIL:' "$log" || true) ))
  if ! grep -Eq '^scan: [0-9]+ passed, [0-9]+ failed$' "$log"; then
    tail -n 20 "$log"
    echo "FAIL: the shift simulation did not finish (exit $status)"
    failed=$(( failed + 1 ))
  elif [ "$status" -ne 0 ]; then
    echo "FAIL: the simulator exited with $status"
    failed=$(( failed + 1 ))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

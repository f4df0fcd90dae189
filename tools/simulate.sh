#!/usr/bin/env bash
# Simulator hook
set -euo pipefail

# Usage: simulate.sh [--netlist] TOP FILELIST [PLUSARGS...]
# The simulator is four-state and runs at most four threads. Files without a time unit get 1ps/1ps.
# A netlist runs without the specify blocks of the kit's cell models, so with zero delay.
options=(--threads 4 --timescale 1ps/1ps)
if [ "${1:-}" = "--netlist" ]; then
  options+=(-nospecify)
  shift
fi
top=$1
filelist=$2
shift 2
exec poppy sim -f "$filelist" --top "$top" "${options[@]}" "$@"

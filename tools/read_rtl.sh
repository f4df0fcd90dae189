#!/usr/bin/env bash
# Read and elaborate the RTL as synthesis does
#
# tools/read_rtl.sh TOP OUTPUT_DIR MODEL.. -- SOURCE..
# The models are kit cells and macros, read as trusted boxes.
set -euo pipefail

top=$1
out=$2
shift 2
models=()
while [ "$1" != "--" ]; do
  models+=("$1")
  shift
done
shift
mkdir -p "$out"

trusted=()
boxes=()
for model in "${models[@]}"; do
  trusted+=(--ours "$model")
  boxes+=(--blackbox "$(basename "$model" .sv)")
done

echo "reading $top with the chip rules of gatesyn lint"
gatesyn lint --top "$top" --rules chip "${trusted[@]}" "$@" > "$out/read.log" 2>&1 || { grep -E '^(ERROR|WARNING)' "$out/read.log" | head -20; exit 1; }
if grep -q '^ERROR' "$out/read.log"; then
  grep -E '^(ERROR|WARNING)' "$out/read.log" | head -20
  exit 1
fi

echo "elaborating $top with gatesyn elab"
gatesyn elab --top "$top" "${boxes[@]}" -o "$out/${top}_elab.sv" "${models[@]}" "$@" > "$out/elab.log" 2>&1 || { grep -E '^(ERROR|WARNING)' "$out/elab.log" | head -20; exit 1; }
if grep -q '^ERROR' "$out/elab.log"; then
  grep -E '^(ERROR|WARNING)' "$out/elab.log" | head -20
  exit 1
fi
echo "elaborated into $out/${top}_elab.sv"

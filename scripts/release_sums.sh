#!/bin/bash
# Write the sha256 of each configuration's layout and hand-off files after a
# release run, so that a later run can be compared with it byte for byte:
#
#   scripts/release_sums.sh BUILD > runs/release_sums.txt
#   (cd BUILD/.. && sha256sum -c SRC/runs/release_sums.txt)
#
# BUILD is the run's build folder. The paths in the list count from the
# folder that holds it, so the list reads as "build/...". The GDS files are
# left out, since the stream writes the date into them; scripts/gds_compare.py
# compares those. A file that is missing stops the script with an error.
set -euo pipefail

if [ $# -ne 1 ] || [ ! -d "$1" ]; then
  echo "usage: $0 BUILD" >&2
  exit 2
fi
cd "$1/.."
build=$(basename "$1")

files=()
# The ECO and the metal ECO edit the routed database of their base and write
# no route DEF of their own.
for flow in flow fast/flow compact/flow low_power/flow; do
  files+=("$build/$flow/route.def")
done
for flow in flow eco/flow fast/flow fast_metal/flow compact/flow low_power/flow; do
  files+=("$build/$flow/final/pricing_engine.def" "$build/$flow/final/pricing_engine.v")
done
for views in views eco/views fast/views fast_metal/views compact/views low_power/views; do
  found=$(find "$build/$views" -maxdepth 1 \( -name '*.lef' -o -name '*.lib' \) | sort)
  if [ -z "$found" ]; then
    echo "release_sums: no LEF or Liberty view in $build/$views" >&2
    exit 1
  fi
  while read -r file; do files+=("$file"); done <<< "$found"
done

status=0
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "release_sums: $file is missing" >&2
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

echo "# sha256 of a release run's layout and view files, written by scripts/release_sums.sh"
sha256sum "${files[@]}"

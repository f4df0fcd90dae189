#!/bin/bash
# Check and install what the build uses
set -euo pipefail

# Debian packages of the open tools that the scripts call
packages=(bc make python3)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "install: apt packages ${missing[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# tools that the machine provides and no package brings
status=0
for command in signoff verilator openroad klayout sha256sum; do
  if command -v "$command" >/dev/null; then
    echo "install: found $command"
  else
    echo "install: $command is missing"
    status=1
  fi
done
bash tools/check_tools.sh || status=1
exit $status

#!/bin/bash
# Check the installed tools
set -uo pipefail

status=0
for command in gatesyn laypnr poppy eqcheck; do
  if command -v "$command" >/dev/null; then
    echo "install: found $command"
  else
    echo "install: $command is missing"
    status=1
  fi
done
exit $status

#!/usr/bin/env bash
# Tools that the build needs
set -euo pipefail

# Stop at the first tool that is missing, with its name
status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad sta verilator iverilog klayout; do
  if path=$(command -v "$tool"); then
    echo "check_tools: $tool at $path"
  else
    echo "check_tools: $tool is missing" >&2
    status=1
  fi
done
gatesyn --version
laypnr -version 2>&1 | head -1
eqcheck --version
signoff --version
exit $status

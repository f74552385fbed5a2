#!/usr/bin/env bash
# Reference model self-test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
cases=${MODEL_CASES:-$root/tests/cases/model_map.hex,$root/tests/cases/model_search_small.hex,$root/tests/cases/model_search_full.hex}
mkdir -p "$work"

# Build the testbench with the model package
echo "model: building in $work"
verilator --binary --timing -j 4 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  --top-module model_tb -Mdir "$work/obj" -o model_tb \
  "$root/model/ppe_model_pkg.sv" "$root/tests/model/model_tb.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# Run every case file and keep the log
echo "model: running"
status=0
"$work/obj/model_tb" "+cases=$cases" | tee "$work/run.log" || status=$?

# Require the closing line, so a crash or an empty run is never a pass
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  echo "model: no summary line"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ "$status" -ne 0 ] || ! echo "$summary" | grep -q ' 0 failed$'; then
  echo "model: self-test failed"
  exit 1
fi

#!/usr/bin/env bash
# Datapath unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/datapath
work=${DATAPATH_BUILD:-$root/build/unit_datapath}
seed=${SEED:-1}
mkdir -p "$work"

gate="rtl/ppe_clkgate.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.v"

declare -A sources=(
  [tb_hwy]="$gate rtl/ppe_hwy.sv"
  [tb_din]="$gate rtl/ppe_din.sv"
  [tb_map]="$gate model/ppe_model_pkg.sv rtl/ppe_map.sv"
  [tb_pfe]="$gate model/ppe_model_pkg.sv rtl/ppe_pfe.sv"
)
benches=${BENCHES:-"tb_hwy tb_din tb_map tb_pfe"}

total_passed=0
total_failed=0

# Lint the units strictly
for unit in ppe_hwy ppe_din ppe_map ppe_pfe; do
  echo "datapath: linting $unit"
  if ! verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module "$unit" "$root/rtl/$unit.sv" "$root/rtl/ppe_clkgate.sv" \
      "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" > "$work/$unit.lint.log" 2>&1; then
    cat "$work/$unit.lint.log"
    echo "datapath: $unit has lint warnings"
    total_failed=$((total_failed + 1))
  fi
done

for bench in $benches; do
  echo "datapath: building $bench"
  files=()
  for file in ${sources[$bench]}; do
    files+=("$root/$file")
  done
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal --top-module "$bench" -Mdir "$work/$bench" -o "$bench" \
      "${files[@]}" "$here/datapath_memory.sv" "$here/$bench.sv" > "$work/$bench.build.log" 2>&1; then
    cat "$work/$bench.build.log"
    echo "datapath: $bench did not build"
    total_failed=$((total_failed + 1))
    continue
  fi

  echo "datapath: running $bench (seed $seed)"
  status=0
  "$work/$bench/$bench" "+verilator+seed+$seed" | tee "$work/$bench.log" || status=$?

  # Take the closing line, so a crash or a cut run counts as a failure
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$bench.log" | tail -n 1 || true)
  if [ -z "$summary" ] || [ "$status" -ne 0 ]; then
    echo "datapath: $bench ended without its summary"
    total_failed=$((total_failed + 1))
    continue
  fi
  total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]

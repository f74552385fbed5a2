#!/bin/bash
# Search array unit test at 8, 12 and 16 states
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_search
here=$root/tests/unit/search
seed=${SEED:-1}
sizes=${SIZES:-"8 12 16"}
mkdir -p "$build"

sources="$root/model/ppe_model_pkg.sv $root/rtl/ppe_clkgate.sv $root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v
         $root/rtl/ppe_su.sv $root/rtl/ppe_search.sv $here/tb_search.sv"

total_passed=0
total_failed=0
for n in $sizes; do
  name=tb_search_$n
  echo "== $name: building"
  if ! verilator --binary --timing -Wall -Wno-fatal --threads 1 --build-jobs 4 --timescale 1ns/1ps \
      -Mdir "$build/$name" --top-module tb_search -GN_STATES=$n $sources > "$build/$name.build.log" 2>&1; then
    echo "== $name: build failed (see $build/$name.build.log)"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "== $name: running with seed $seed"
  "$build/$name/Vtb_search" +verilator+quiet +seed=$seed | tee "$build/$name.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "== $name: no result line"
    total_failed=$((total_failed + 1))
    continue
  fi
  total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]

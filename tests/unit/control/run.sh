#!/bin/bash
# Control unit tests
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_control
models=$root/tb/models
here=$root/tests/unit/control
mkdir -p "$build"

declare -A sources
sources[tb_sram]="rtl/ppe_clkgate.sv rtl/ppe_sram512.sv rtl/ppe_sram256.sv"
sources[tb_rst]="rtl/ppe_sync.sv rtl/ppe_test_mux.sv rtl/ppe_rst.sv tb/models/sky130_fd_sc_hd__mux2_1.v"
sources[tb_axi]="rtl/ppe_axi.sv"
sources[tb_sched]="rtl/ppe_clkgate.sv rtl/ppe_sched.sv"
sources[tb_host]="rtl/ppe_sync.sv rtl/ppe_test_mux.sv tb/models/sky130_fd_sc_hd__mux2_1.v rtl/ppe_rst.sv rtl/ppe_axi.sv rtl/ppe_clkgate.sv rtl/ppe_host.sv rtl/ppe_sram512.sv rtl/ppe_sram256.sv"
sources[tb_clkgate]="rtl/ppe_clkgate.sv"
tests=${TESTS:-"lint tb_sram tb_rst tb_axi tb_sched tb_host tb_clkgate tb_powerup"}

total_passed=0
total_failed=0

# Add the result line of one log to the totals
count_log() {
  local test=$1
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$test.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "== $test: no result line"
    total_failed=$((total_failed + 1))
    return
  fi
  total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
}

for test in $tests; do
  case $test in
    lint)
      # Lint the whole top with the SRAM and cell models
      echo "== lint: top level"
      verilator --lint-only -Wall -Wno-fatal --top-module ppe "$root"/rtl/*.sv "$models"/*.v > "$build/lint.log" 2>&1
      status=$?
      errors=$(grep -c '^%Error' "$build/lint.log")
      echo "== lint: exit $status, $errors errors, $(grep -c '^%Warning' "$build/lint.log") warnings (see $build/lint.log)"
      if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ]; then
        total_passed=$((total_passed + 1))
      else
        total_failed=$((total_failed + 1))
      fi
      ;;
    tb_powerup)
      # Power up the whole top in a four-state simulator
      echo "== $test: building"
      if ! iverilog -g2012 -o "$build/$test.vvp" "$root"/rtl/*.sv "$models"/*.v "$here/$test.sv" \
          > "$build/$test.build.log" 2>&1; then
        echo "== $test: build failed (see $build/$test.build.log)"
        total_failed=$((total_failed + 1))
        continue
      fi
      echo "== $test: running"
      vvp -n "$build/$test.vvp" | tee "$build/$test.log"
      count_log "$test"
      ;;
    *)
      echo "== $test: building"
      files=""
      for f in ${sources[$test]}; do
        files="$files $root/$f"
      done
      if ! verilator --binary --timing -Wall -Wno-fatal --threads 1 --build-jobs 4 --timescale 1ns/1ps \
          -Mdir "$build/$test" --top-module "$test" $files "$models"/*.v "$here/$test.sv" \
          > "$build/$test.build.log" 2>&1; then
        echo "== $test: build failed (see $build/$test.build.log)"
        total_failed=$((total_failed + 1))
        continue
      fi
      echo "== $test: running"
      "$build/$test/V$test" +verilator+quiet | tee "$build/$test.log"
      count_log "$test"
      ;;
  esac
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]

#!/usr/bin/env bash
# Scan shift test of the laid-out design
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${SCAN_BUILD:-build/scan/run}
seed=${SCAN_SEED:-1}
jobs=${SCAN_JOBS:-4}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
layout=${SCAN_LAYOUT:-}
if [ -z "$layout" ]; then
  for candidate in build/layout/final.v build/layout/final.def build/layout/cts.def build/layout/place.def; do
    if [ -f "$candidate" ]; then
      layout=$candidate
      break
    fi
  done
fi

fail() {
  echo "scan: $1"
  echo "SCAN FAIL: $layout"
  exit 1
}

[ -n "$layout" ] || fail "no layout in build/layout"
[ -f "$layout" ] || fail "no layout $layout"
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Write the flat netlist without physical-only cells
echo "scan: netlist of $layout"
SCAN_LAYOUT=$layout SCAN_NETLIST=$work/netlist.v \
  openroad -no_splash -exit tests/scan/layout_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; fail "netlist not written"; }
grep '^scan:' "$work/netlist.log"

# Trace the chains from scan_in to scan_out
python3 tests/scan/trace_chains.py "$work/netlist.v" --header "$work/chains.svh" --report "$work/chains.txt" \
  || fail "chains not traced"

# Build the gate-level testbench with the kit's cell models
# The clock gate's model comes from tb/models, ahead of the kit's library, as in the RTL benches.
# C++ at -O0 builds several times faster than at -Os and still simulates in seconds.
echo "scan: building the testbench in $work/obj on $jobs jobs"
verilator --binary --timing -j "$jobs" --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -MAKEFLAGS OPT_FAST=-O0 --top-module scan_tb -Mdir "$work/obj" -o scan_tb "+incdir+$work" \
  "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" \
  tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  "$work/netlist.v" tests/scan/scan_tb.sv > "$work/build.log" 2>&1 \
  || { grep -E '%Error' "$work/build.log" | head -n 20; fail "testbench not built"; }
grep 'Walltime' "$work/build.log" | sed 's/^- Verilator: /scan: build /' || true

# Shift from a random start state
echo "scan: running with seed $seed"
status=0
"$work/obj/scan_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" 2>&1 | tee "$work/run.log" || status=$?
seconds=$(( $(date +%s) - start ))

# Require the closing line, so a crash or an empty run is never a pass
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [[ "$verdict" != "SCAN PASS"* ]] || grep -q '^SCAN FAIL' "$work/run.log"; then
  fail "shift failed after $seconds s (exit $status)"
fi
echo "scan: $seconds s in all"
echo "SCAN PASS: $layout"

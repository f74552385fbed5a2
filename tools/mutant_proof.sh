#!/usr/bin/env bash
# Sequential proof of an RTL mutant against the original, by eqcheck
set -euo pipefail

usage="usage: tools/mutant_proof.sh TOP ORIGINAL_DIR MUTANT_DIR WORK_DIR WALL_S FILE..."
[ $# -ge 6 ] || { echo "$usage"; exit 2; }
top=$1
original=$(realpath "$2")
mutant=$(realpath "$3")
work=$(realpath -m "$4")
wall_s=$5
shift 5
files=("$@")
parameter=${MUTANT_PARAMETER:-}
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${MUTANT_THREADS:-2}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

rm -rf "$work"
mkdir -p "$work/in"
cp "$cells" "$work/in/cells.lib"
libraries=(in/cells.lib)

# A unit is reset by rst and clocked by clk alone. The block's top takes its clocks, resets and
# SRAMs from design.json, and holds scan_en at 0 as in the functional mode.
design_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$root/design.json")
clocks="['clk']"
reset="{rst: 1}"
reset_cycles=1
top_level=no
if [ "$top" = "$design_top" ]; then
  top_level=yes
  settings=$(python3 - "$root/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
clocks = ", ".join(f"'{clock['port']}'" for clock in design["clocks"])
resets = [design["reset"]] + design.get("more_resets", [])
levels = ", ".join(f"{r['port']}: {0 if r['active'] == 'low' else 1}" for r in resets)
print(f"[{clocks}]")
print(f"{{{levels}}}")
print(" ".join(design["macros"]))
PY
)
  { read -r clocks; read -r reset; read -ra macros; } <<< "$settings"
  for macro in "${macros[@]}"; do
    cp "$kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib" "$work/in/$macro.lib"
    libraries+=("in/$macro.lib")
  done
  reset_cycles=16
fi

# Write the original as the word-level reference
echo "mutant_proof: writing the reference of $top"
ref_args=(--top "$top" --findings "$work/in/original.findings")
for library in "${libraries[@]}"; do
  ref_args+=(--lib "$work/$library")
done
[ -z "$parameter" ] || ref_args+=(-G "$parameter")
gatesyn ref "${ref_args[@]}" -o "$work/in/original.v" "${files[@]/#/$original/}" > "$work/reference.log" 2>&1 || {
  cat "$work/reference.log"
  echo "mutant_proof: no reference written"
  exit 5
}

# Synthesize the mutant to the approved cells, keeping every register in the polarity of the RTL.
# The synthesis stages are not given to the check as hints, since they pair the mutant's registers
# with its own RTL and not with the original.
echo "mutant_proof: synthesizing the mutant of $top"
barred=$(grep -v '^#' "$root/cells/dont_use.txt" | tr '\n' ' ')
cat > "$work/lower.tcl" <<TCL
set_thread_count $threads
$(for library in "${libraries[@]}"; do echo "read_liberty $work/$library"; done)
set_dont_use {$barred}
read_rtl -top $top ${parameter:+-parameter $parameter} ${files[*]/#/$mutant/}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_touch [get_cells -of_objects [get_pins -hierarchical */GCLK]]
synthesize
write_netlist -flat $work/in/mutant.v
TCL
gatesyn --run-record "$work/lower.json" "$work/lower.tcl" > "$work/lower.log" 2>&1 || {
  tail -20 "$work/lower.log"
  echo "mutant_proof: the mutant could not be synthesized"
  exit 5
}
grep -h 'FLOW-040' "$work/lower.log" | sed 's/^.*\] /mutant_proof: /' | cut -c1-120 || true

# Compare both from the reset, with registers that no reset sets powering up alike
liberty=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/original.v', 'in/original.v.boxes']
  - ['in/mutant.v', 'in/original.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${liberty%, }]
coarse_cells: true
mode: reset
clock: $clocks
reset: $reset
reset_cycles: $reset_cycles
unset_registers: coupled
golden_x: free
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $wall_s
budget_rss_gb: 12
JOB
if [ "$top_level" = yes ]; then
  printf 'control_rule: off\nconstants: {scan_en: 0}\n' >> "$work/job.yaml"
fi

# Run in the real folder, since eqcheck refuses a path through a link
cd "$work"
echo "mutant_proof: proving on $threads threads, at most $wall_s s"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict:' run.log | sed 's/^.*\[eqcheck\] /mutant_proof: /' || echo "mutant_proof: no verdict printed"
exit $status

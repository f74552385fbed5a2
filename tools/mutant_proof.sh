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
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

rm -rf "$work"
mkdir -p "$work/in"
cp "$cells" "$work/in/cells.lib"

# Write the original as the word-level reference
ref_args=(--top "$top" --lib "$work/in/cells.lib" --findings "$work/in/original.findings")
[ -z "$parameter" ] || ref_args+=(-G "$parameter")
gatesyn ref "${ref_args[@]}" -o "$work/in/original.v" "${files[@]/#/$original/}" > "$work/reference.log" 2>&1 || {
  cat "$work/reference.log"
  echo "mutant_proof: no reference written"
  exit 5
}

# Lower the mutant to Yosys's gate cells; an x constant becomes 0, as synthesis may choose
slang_parameter=""
[ -z "$parameter" ] || slang_parameter="-G $parameter"
cat > "$work/lower.ys" <<YOSYS
read_liberty -lib $work/in/cells.lib
read_slang ${files[*]/#/$mutant/} --top $top $slang_parameter
hierarchy -top $top
proc
flatten
memory -nomap
memory_map
opt_clean
techmap
opt_clean
setundef -zero
write_verilog -noexpr -noattr $work/in/mutant.v
YOSYS
yosys -q -l "$work/lower.log" "$work/lower.ys" > /dev/null || {
  tail -20 "$work/lower.log"
  echo "mutant_proof: the mutant could not be lowered"
  exit 5
}

# Compare both from one reset cycle, with registers that no reset sets powering up alike
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/original.v', 'in/original.v.boxes']
  - ['in/mutant.v']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: ['in/cells.lib']
coarse_cells: true
fine_cells: both
mode: reset
clock: ['clk']
reset: {rst: 1}
reset_cycles: 1
unset_registers: coupled
golden_x: free
report_json: report.json
log_file: eqcheck.log
threads: ${EQCHECK_THREADS:-2}
budget_wall_s: $wall_s
budget_rss_gb: 12
JOB

# Run in the real folder, since eqcheck refuses a path through a link
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict:' run.log | sed 's/^.*\[eqcheck\] /mutant_proof: /' || echo "mutant_proof: no verdict printed"
exit $status

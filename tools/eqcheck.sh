#!/usr/bin/env bash
# Equivalence of a netlist and the RTL, by eqcheck
set -euo pipefail

usage="usage: tools/eqcheck.sh synth|layout NETLIST"
[ $# -eq 2 ] || { echo "$usage"; exit 2; }
kind=$1
netlist=$2
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${EQCHECK_THREADS:-4}
wall_s=${EQCHECK_WALL_S:-1800}
n_states=${N_STATES:-12}
synth_dir=${EQCHECK_SYNTH_DIR:-build/synth}
design=${EQCHECK_DESIGN:-design.json}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
srams="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"
cd "$root"

# Work in the real build folder, since eqcheck refuses a path through a link and inputs in its
# working folder; the inputs go one folder below.
work=$(realpath -m "${EQCHECK_BUILD:-build/eqcheck}/$kind")
[ -f "$netlist" ] || { echo "eqcheck: no netlist $netlist"; echo "EQUIVALENCE FAIL: $kind"; exit 1; }
[ -d "$synth_dir/stages" ] || { echo "eqcheck: no $synth_dir/stages; run its synthesis"; echo "EQUIVALENCE FAIL: $kind"; exit 1; }
[ -f "$design" ] || { echo "eqcheck: no design file $design"; echo "EQUIVALENCE FAIL: $kind"; exit 1; }
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: $kind netlist $netlist in $work, RTL of $design"

# List the slow corner, then the SRAMs' typical views
libraries=("$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
for macro in $srams; do
  libraries+=("$kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib")
done
liberty=$(printf "'%s', " "${libraries[@]}")
liberty=${liberty%, }

# Take the reference and netlist; the layout's scan outputs come off both
if [ "$kind" = synth ]; then
  cp "$synth_dir/reference.v" "$synth_dir/reference.v.boxes" "$work/in/"
  cp "$netlist" "$work/in/netlist.v"
  constants=""
else
  echo "eqcheck: writing the reference without scan_out"
  mapfile -t rtl < <(${PYTHON:-python3} -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  gatesyn ref --top ppe -G "N_STATES=$n_states" $(printf -- "--lib %s " "${libraries[@]}") --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl[@]}" > "$work/reference.log" 2>&1 || {
    cat "$work/reference.log"
    echo "EQUIVALENCE FAIL: $kind"
    exit 1
  }
  echo "eqcheck: writing the netlist without scan_out"
  EQCHECK_LAYOUT=$netlist EQCHECK_NETLIST=$work/in/netlist.v EQCHECK_REMOVED_PORTS=scan_out \
    openroad -no_splash -exit tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1 || {
    cat "$work/netlist.log"
    echo "EQUIVALENCE FAIL: $kind"
    exit 1
  }
  grep '^eqcheck:' "$work/netlist.log"
  constants="scan_en: 0"
fi

# Link the synthesis stages in as hints
cp -al "$synth_dir/stages" "$work/in/stages" 2>/dev/null || cp -r "$synth_dir/stages" "$work/in/stages"

# Write the job
sed -e "s#@LIBERTY@#$liberty#" -e "s#@THREADS@#$threads#" -e "s#@WALL@#$wall_s#" \
  tools/eqcheck_job.yaml.in > "$work/job.yaml"
if [ -n "$constants" ]; then
  sed -i "s#@CONSTANTS@#constants: {$constants}#" "$work/job.yaml"
else
  sed -i "/@CONSTANTS@/d" "$work/job.yaml"
fi

# Prove; only exit 0 passes, and 2 (no answer) fails like 1
echo "eqcheck: proving on $threads threads, at most $wall_s s"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict:" "$work/run.log" | sed 's/^.*\] //' | cut -c1-300 || true
if [ "$status" -ne 0 ]; then
  grep -E "\[(error|warning)\]|Found difference|diagnosis: suspect" "$work/run.log" | sed 's/^.*\] //' \
    | cut -c1-300 | head -n 12 || true
  echo "eqcheck: exit $status after $seconds s; log $work/eqcheck.log"
  echo "EQUIVALENCE FAIL: $kind"
  exit 1
fi
echo "EQUIVALENCE PASS: $kind, $seconds s"

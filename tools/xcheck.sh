#!/usr/bin/env bash
# Four-state output check in Poppy
#
# Usage: tools/xcheck.sh [FILE ...]
# A FILE whose name matches a model in tb/models is used in its place. XCHECK_DESIGN and XCHECK_MODELS
# name another design file and model folder, such as a patched copy of the sources.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_BUILD:-$root/build/xcheck}
design=${XCHECK_DESIGN:-design.json}
models=${XCHECK_MODELS:-tb/models}
mkdir -p "$work"
cd "$root"
[ -f "$design" ] || { echo "xcheck: no design file $design"; echo "xcheck: FAIL"; exit 1; }
[ -d "$models" ] || { echo "xcheck: no model folder $models"; echo "xcheck: FAIL"; exit 1; }

# List the sources: the models, with any given in their place, then the RTL and the bench
list="$work/files.f"
: > "$list"
for model in "$models"/*.v "$models"/*.sv; do
  [ -e "$model" ] || continue
  chosen=$(cd "$(dirname "$model")" && pwd)/$(basename "$model")
  for given in "$@"; do
    if [ "$(basename "$given")" = "$(basename "$model")" ]; then
      chosen=$(cd "$(dirname "$given")" && pwd)/$(basename "$given")
      echo "xcheck: $model replaced by $given"
    fi
  done
  echo "$chosen" >> "$list"
done
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" \
  | sed "s|^|$root/|" >> "$list"
echo "$root/tests/xcheck/xcheck_tb.sv" >> "$list"
echo "xcheck: $(wc -l < "$list") files, RTL of $design"

# Run in four states
echo "xcheck: running poppy sim in $work"
status=0
(cd "$work" && poppy sim -f "$list" --top xcheck_tb --threads 4) > "$work/run.log" 2>&1 || status=$?
grep -E '^xcheck:|^cycle|^write|^read|^XCHECK' "$work/run.log" || true

# Require the pass line and a clean exit
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/run.log"; then
  echo "xcheck: FAIL (exit $status, log $work/run.log)"
  exit 1
fi
echo "xcheck: PASS"

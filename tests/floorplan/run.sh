#!/usr/bin/env bash
# Scan rule of the floorplan check on spare cells
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
layout=${1:-build/layout/place.def}
work=build/floorplan/tests
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$layout" ]; then
  echo "test_floorplan: FAIL no placed layout $layout"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the check on one copy of the layout and hold its exit code and lines to the expected ones
expect() {
  local name=$1 status=$2
  shift 2
  local log=$work/$name.log result=0
  echo "test_floorplan: $name"
  LAYOUT_DEF=$work/$name.def openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl > "$log" 2>&1 || result=$?
  grep -E "^check_floorplan: (FAIL|ok   all .* flops|.* spare flops|.* is in no chain|all checks passed|[0-9]+ checks failed)" \
    "$log" | sed 's/^/  | /'
  if [ "$result" -ne "$status" ]; then
    echo "  FAILED: exit $result, expected $status"
    failed=$((failed + 1))
    return
  fi
  for line in "$@"; do
    if ! grep -qE "$line" "$log"; then
      echo "  FAILED: no line matching '$line'"
      failed=$((failed + 1))
      return
    fi
  done
  echo "  passed"
  passed=$((passed + 1))
}

# Write the copies: spares alone, spares with a functional flop out of its chain, and spares with
# one spare flop named without the prefix
echo "test_floorplan: copies of $layout in $work"
python3 tests/floorplan/spare_layout.py "$layout" "$work/spares.def" || failed=$((failed + 1))
python3 tests/floorplan/spare_layout.py "$layout" "$work/unchained.def" --unchain u_search/ || failed=$((failed + 1))
python3 tests/floorplan/spare_layout.py "$layout" "$work/unprefixed.def" --rename spare_91_91_dfxtp_0 u_extra_dfxtp \
  || failed=$((failed + 1))

# Spare flops in no chain pass the scan rule
expect spares 0 "ok   all [0-9]+ flops are scan flops in a chain" "[0-9]+ spare flops \(spare_\*\) left out" \
  "all checks passed"

# A functional scan flop out of its chain fails it
expect unchained 1 "FAIL 0 flops without scan, 1 scan flops in no chain" "is in no chain"

# So does a flop without scan that lacks the spare prefix
expect unprefixed 1 "FAIL 1 flops without scan, 0 scan flops in no chain" "[0-9]+ spare flops"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

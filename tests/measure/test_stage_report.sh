#!/usr/bin/env bash
# Stage report on a missing stage, and on spare cells
set -u
cd "$(dirname "$0")/../.."
work=build/measure/tests/stage_report
rm -rf "$work"
mkdir -p "$work/layout"

# Run the report on a layout folder without stages, which must fail on the first
echo "test_stage_report: running the report on the empty folder $work/layout"
if make --no-print-directory stage-report LAYOUT_DIR="$work/layout" STAGE_REPORT="$work/stage_report.txt" \
  > "$work/run.log" 2>&1; then
  echo "test_stage_report: FAIL the report passed without a database"
  exit 1
fi

# Check that it failed for the missing database, and wrote no report
if ! grep -q "stage_report: FAIL cannot read .*/place.odb" "$work/run.log"; then
  echo "test_stage_report: FAIL the report failed for another reason:"
  tail -5 "$work/run.log"
  exit 1
fi
if [ -s "$work/stage_report.txt" ]; then
  echo "test_stage_report: FAIL a report was written without a database"
  exit 1
fi
echo "test_stage_report: PASS, $(grep -o 'stage_report: FAIL.*' "$work/run.log")"

# Report the placed layout with and without 20 tiles of spares
# LAYOUT_RUN comes from the make target, as the command that runs a layout script.
layout=${STAGE_TEST_DEF:-build/layout/place.def}
if [ -z "${LAYOUT_RUN:-}" ] || [ ! -f "$layout" ]; then
  echo "test_stage_report: FAIL no layout command or no placed layout $layout; run it as make test-stage-report"
  exit 1
fi
cp "$layout" "$work/plain.def"
python3 tests/floorplan/spare_layout.py "$layout" "$work/spares.def" --tiles 20 || exit 1
for name in plain spares; do
  echo "test_stage_report: placed stage and its report, $name"
  if ! STAGE_DEF="$work/$name.def" LAYOUT_DIR="$work/$name" $LAYOUT_RUN tests/measure/stage_from_def.tcl \
      > "$work/$name.log" 2>&1 \
    || ! make --no-print-directory stage-report LAYOUT_DIR="$work/$name" STAGE_REPORT="$work/$name.txt" \
      STAGE_REPORT_STAGES=place LAYOUT_THREADS=2 >> "$work/$name.log" 2>&1; then
    tail -5 "$work/$name.log"
    echo "test_stage_report: FAIL no report of the $name layout"
    exit 1
  fi
  grep -E "^(repeaters|hold buffers|spare cells) " "$work/$name.txt" | sed 's/^/  | /'
done

# The spares form their own rows, and leave the repeaters and hold buffers as they were
for row in "repeaters" "hold buffers"; do
  if [ "$(grep "^$row " "$work/plain.txt")" != "$(grep "^$row " "$work/spares.txt")" ]; then
    echo "test_stage_report: FAIL the $row differ with spares"
    exit 1
  fi
done
if ! grep -qE "^spare cells +0 +0 +0.00$" "$work/plain.txt" \
  || [ "$(grep -cE "^spare cells +220 " "$work/spares.txt")" -ne 2 ]; then
  echo "test_stage_report: FAIL the 220 spare cells are not a unit and a class of their own"
  exit 1
fi
echo "test_stage_report: PASS, 220 spare cells counted apart, repeaters and hold buffers unchanged"

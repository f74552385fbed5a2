#!/usr/bin/env bash
# Stage report on a missing stage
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

# Layout measurements

MEASURE_DIR := build/measure

.PHONY: measure test-measure

# Measure the latest layout, final.def once it stands
measure: cells/approved.txt cells/cells.tsv
	$(PYTHON) scripts/measure_summary.py --out $(MEASURE_DIR) --states $(N_STATES)

test-measure: cells/approved.txt cells/cells.tsv
	$(PYTHON) tests/measure/test_measure.py

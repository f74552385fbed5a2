# Layout measurements

MEASURE_DIR := build/measure

.PHONY: measure test-measure

# Measure the latest layout, final.def once it stands
measure: cells/approved.txt cells/cells.tsv
	$(PYTHON) scripts/measure_summary.py --out $(MEASURE_DIR) --states $(N_STATES)

test-measure: cells/approved.txt cells/cells.tsv
	$(PYTHON) tests/measure/test_measure.py

# Release targets that the sign-off command does not measure, on the layout in build/
.PHONY: check-targets test-check-targets

check-targets:
	$(PYTHON) scripts/check_targets.py build --pending signoff/pending

test-check-targets:
	$(PYTHON) tests/measure/test_check_targets.py

# Power and area breakdown of a signed-off run
# Point POWER_BUILD and POWER_SIGNOFF at another build to measure it; the tables still go to
# build/measure/power_report, so that build is only read.
POWER_BUILD ?= build
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/ppe
POWER_LIMITS ?= signoff/ppe.limits.toml
POWER_REPORT_DIR := build/measure/power_report

.PHONY: power-report test-power-report

power-report:
	mkdir -p $(POWER_REPORT_DIR)
	$(PYTHON) scripts/power_groups.py $(POWER_BUILD) $(POWER_SIGNOFF) --limits $(POWER_LIMITS) --out $(POWER_REPORT_DIR)
	$(PYTHON) scripts/enable_flops.py $(POWER_BUILD) $(POWER_SIGNOFF) --out $(POWER_REPORT_DIR)
	$(PYTHON) scripts/area_classes.py $(POWER_BUILD) $(POWER_SIGNOFF) --out $(POWER_REPORT_DIR)
	$(PYTHON) scripts/repeater_causes.py $(POWER_BUILD) $(POWER_SIGNOFF) --out $(POWER_REPORT_DIR)
	$(PYTHON) scripts/wire_detours.py $(POWER_BUILD) $(POWER_SIGNOFF) --out $(POWER_REPORT_DIR)

test-power-report:
	$(PYTHON) tests/measure/test_power_report.py

# Figures of each saved layout stage, by class of path, unit and clock
# The stages are only read, never rebuilt. Point LAYOUT_DIR at another build and STAGE_REPORT at a
# file of your own to measure that build without writing into it.
STAGE_REPORT ?= $(LAYOUT_DIR)/stage_report.txt
STAGE_REPORT_STAGES := place cts global_route detail_route eco

.PHONY: stage-report test-stage-report

stage-report:
	mkdir -p $(dir $(STAGE_REPORT))
	rm -f $(STAGE_REPORT)
	for stage in $(STAGE_REPORT_STAGES); do \
	  $(LAYOUT_ENV) $(LAYOUT_SHIFT_ENV) STAGE_REPORT_STAGE=$$stage STAGE_REPORT=$(abspath $(STAGE_REPORT)) \
	    $(LAYOUT_RUN) scripts/stage_report.tcl || exit 1; \
	done

STAGE_TEST_DEF ?= $(LAYOUT_DIR)/place.def
test-stage-report: $(KIT_VIEWS)
	LAYOUT_RUN="$(LAYOUT_RUN)" STAGE_TEST_DEF=$(STAGE_TEST_DEF) bash tests/measure/test_stage_report.sh

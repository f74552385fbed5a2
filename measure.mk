# Layout measurements

# Point MEASURE_LAYOUT_DIR and MEASURE_DIR at another build's layout and a folder of its own to
# measure that build, such as the functional ECO's
MEASURE_LAYOUT_DIR ?= build/layout
MEASURE_DIR ?= build/measure

.PHONY: measure test-measure

# Measure the latest layout, final.def once it stands
measure: cells/approved.txt cells/cells.tsv
	$(PYTHON) scripts/measure_summary.py --layout-dir $(MEASURE_LAYOUT_DIR) --out $(MEASURE_DIR) --states $(N_STATES)

test-measure: cells/approved.txt cells/cells.tsv
	$(PYTHON) tests/measure/test_measure.py

# Release targets that the sign-off command does not measure, on the layout in build/
# CHECK_TARGETS_BUILD names another build folder, with layout/, synth/ and kit/ in it, and
# CHECK_TARGETS_ONLY the targets to check there (repeaters, slew or eco; all by default).
CHECK_TARGETS_BUILD ?= build
CHECK_TARGETS_ONLY ?=
.PHONY: check-targets test-check-targets

check-targets:
	$(PYTHON) scripts/check_targets.py $(CHECK_TARGETS_BUILD) --pending signoff/pending $(addprefix --only ,$(CHECK_TARGETS_ONLY))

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

# Spare cells of a layout, by cluster and unit region
# Point SPARE_REPORT_DEF at place.def or at an ECO's final.def to report that layout instead. The
# specification puts every logic cell within 181 um of a cluster, and the report fails above 200 um.
SPARE_REPORT_DEF ?= $(LAYOUT_DIR)/final.def
SPARE_REPORT_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SPARE_REPORT_REACH := 200

.PHONY: spare-report test-spare-report

spare-report:
	mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/spare_report.py $(SPARE_REPORT_DEF) --lef $(SPARE_REPORT_LEF) --reach $(SPARE_REPORT_REACH) 2>&1 \
	  | tee $(MEASURE_DIR)/spare_report.txt

test-spare-report:
	$(PYTHON) tests/measure/test_spare_report.py

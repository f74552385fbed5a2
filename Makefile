# Betimes-PPE build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

N_STATES ?= 12
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
KIT_HD := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
FUNC_SDC := constraints/ppe_func.sdc constraints/ppe_common.sdc /opt/signoff/sdc.tcl

# Hand-off views: the routed layout they are made from, and their folder
# Point HANDOFF_LAYOUT_DIR at another build's layout to make the views from it without
# touching that build; LAYOUT_DIR would move the layout stages and their stamps too.
HANDOFF_LAYOUT_DIR ?= build/layout
HANDOFF_DIR ?= build/handoff

.PHONY: all cells synth check-cells test-cells FORCE

all: synth

# Approved cell list and its views
CELL_INPUTS := scripts/cell_list.py $(KIT_HD)/spice/sky130_fd_sc_hd.spice $(KIT_HD)/cdl/sky130_fd_sc_hd.cdl \
  $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(KIT_HD)/lib/sky130_fd_sc_hd__$(corner).lib)
CELL_VIEWS := cells/approved.txt cells/cells.tsv cells/dont_use.txt cells/dont_use.tcl

cells: $(CELL_VIEWS)

build/cells/inputs.stamp: FORCE
	@scripts/stamp.sh $@ $(CELL_INPUTS)

$(CELL_VIEWS) &: build/cells/inputs.stamp
	$(PYTHON) scripts/cell_list.py --out cells

test-cells: $(CELL_VIEWS)
	$(PYTHON) tests/cells/test_cell_list.py

# Synthesized netlist, its counts and its timing at the slow corner
synth: build/synth/ppe.v build/synth/cell_counts.txt build/synth/timing_ss.rpt

build/synth/timing.stamp: FORCE build/synth/ppe.v
	@scripts/stamp.sh $@ build/synth/ppe.v scripts/netlist_timing.tcl $(FUNC_SDC)

build/synth/timing_ss.rpt: build/synth/timing.stamp
	NETLIST=build/synth/ppe.v sta -no_splash -exit scripts/netlist_timing.tcl > $@

# Netlists held to the approved list; the layout adds its own
CHECKED_NETLISTS ?= build/synth/ppe.v

check-cells: $(CHECKED_NETLISTS) cells/approved.txt
	$(PYTHON) scripts/check_cells.py $(CHECKED_NETLISTS)

include $(sort $(wildcard tools/*.mk))

include measure.mk

include pictures.mk

# Supply feed points of the sign-off configuration, from the floorplan's met5 straps
.PHONY: power-sources check-power-sources
power-sources: $(LAYOUT_DIR)/floorplan.odb
	$(PYTHON) scripts/power_sources.py --write --sources $(LAYOUT_DIR)/power_sources.toml

check-power-sources: $(LAYOUT_DIR)/floorplan.odb
	$(PYTHON) scripts/power_sources.py --check --sources $(LAYOUT_DIR)/power_sources.toml

# Scan rule of the floorplan check on copies of the placed layout with spare cells
FLOORPLAN_TEST_DEF ?= $(LAYOUT_DIR)/place.def
.PHONY: test-floorplan
test-floorplan: $(KIT_VIEWS)
	KIT_DIR=$(KIT_DIR) bash tests/floorplan/run.sh $(FLOORPLAN_TEST_DEF)

# Repeaters of the final layout by the class of net that they drive
.PHONY: repeater-report
repeater-report: $(LAYOUT_DIR)/final.def
	LAYOUT_DEF=$(LAYOUT_DIR)/final.def openroad -no_splash -exit scripts/repeater_classes.tcl 2>&1 \
	  | tee $(LAYOUT_DIR)/repeater_classes.txt

# Repeaters on two-pin nets of one stage, a sample of them each removed and timed again
# The stage (place or cts) is only read and restored after each removal. Point LAYOUT_DIR at
# another build and REPEATER_SAMPLE_REPORT at a file of your own to leave that build untouched.
REPEATER_SAMPLE_STAGE ?= place
REPEATER_SAMPLE_SIZE ?= 200
REPEATER_SAMPLE_THREADS ?= 2
REPEATER_SAMPLE_REPORT ?= $(LAYOUT_DIR)/repeater_sample_$(REPEATER_SAMPLE_STAGE).txt
.PHONY: repeater-sample
repeater-sample:
	mkdir -p $(dir $(REPEATER_SAMPLE_REPORT))
	$(LAYOUT_ENV) $(LAYOUT_SHIFT_ENV) LAYOUT_THREADS=$(REPEATER_SAMPLE_THREADS) \
	  REPEATER_SAMPLE_STAGE=$(REPEATER_SAMPLE_STAGE) REPEATER_SAMPLE_SIZE=$(REPEATER_SAMPLE_SIZE) \
	  REPEATER_SAMPLE_REPORT=$(abspath $(REPEATER_SAMPLE_REPORT)) $(LAYOUT_RUN) scripts/repeater_sample.tcl

include handoff.mk

include eco.mk

# Whole sign-off: every stage to GDS, then the sign-off command and the project's own scripts.
# Each runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_CORES ?= 8
.PHONY: signoff
signoff: final $(KIT_POWER_VIEWS)
	@failed=""; \
	signoff run signoff/ppe.toml -j $(SIGNOFF_CORES) || failed="$$failed signoff"; \
	$(MAKE) measure || failed="$$failed measure"; \
	$(MAKE) clock-report || failed="$$failed clock-report"; \
	$(MAKE) check-routed ROUTED_CHECK_STAGE=eco || failed="$$failed check-routed"; \
	$(MAKE) check-targets || failed="$$failed check-targets"; \
	$(MAKE) spare-report || failed="$$failed spare-report"; \
	$(MAKE) equivalence || failed="$$failed equivalence"; \
	$(MAKE) scan-test || failed="$$failed scan-test"; \
	bash tools/xcheck.sh || failed="$$failed four-state"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

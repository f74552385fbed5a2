# Spare-cell ECO of release 1.2.1 on the routed layout, run by laypnr

# Base routed layout (release 1.2) and the ECO's build
# This file is read before layout.mk, so the base folder is named here; its recipe hands it on as
# LAYOUT_DIR, and the layout's other variables are expanded only when the recipe runs.
ECO1_BASE_DIR ?= build/layout
ECO1_DIR ?= build/eco1
ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_EDITS ?= eco/release_1_2_1/edits.tcl
# Router threads
ECO1_THREADS ?= 4
ECO1_INPUTS = flow/spare_eco.tcl flow/spare_eco_route.tcl scripts/def_splice.py tools/write_gds.tcl \
  scripts/gds_pins.py $(ECO1_BASE_DIR)/final.odb $(ECO1_BASE_DIR)/final.def $(ECO1_EDITS) $(ROUTED_SCRIPTS)

.PHONY: eco1-layout

# Connect the spares as the edit list says, route the touched nets alone and write the GDS
# The parasitics are copied under the base layout's names, so that make handoff HANDOFF_LAYOUT_DIR=
# build/eco1/layout HANDOFF_DIR=build/eco1/handoff writes release 1.2.1's views.
# The release build never lets pins of ordinary cells move onto nets that no spare drives.
eco1-layout: $(ECO1_LAYOUT_DIR)/final.gds

$(ECO1_LAYOUT_DIR)/inputs.stamp: FORCE $(ECO1_BASE_DIR)/final.odb $(ECO1_BASE_DIR)/final.def
	@scripts/stamp.sh $@ $(ECO1_INPUTS) -- threads=$(ECO1_THREADS) "$(LAYOUT_VERSION)"

$(ECO1_LAYOUT_DIR)/final.odb $(ECO1_LAYOUT_DIR)/final.def $(ECO1_LAYOUT_DIR)/final.v $(ECO1_LAYOUT_DIR)/final.gds &: \
  $(ECO1_LAYOUT_DIR)/inputs.stamp
	$(LAYOUT_ENV) $(LAYOUT_SHIFT_ENV) LAYOUT_DIR=$(ECO1_BASE_DIR) LAYOUT_THREADS=$(ECO1_THREADS) \
	  ECO_DIR=$(ECO1_DIR) ECO_EDITS=$(ECO1_EDITS) ECO_ANY_PIN=0 laypnr -exit flow/spare_eco.tcl 2>&1 | tee $(ECO1_LAYOUT_DIR)/eco1.log
	cp $(ECO1_LAYOUT_DIR)/eco1.slow.spef $(ECO1_LAYOUT_DIR)/final.slow.spef
	cp $(ECO1_LAYOUT_DIR)/eco1.fast.spef $(ECO1_LAYOUT_DIR)/final.fast.spef
	LAYOUT_DIR=$(ECO1_LAYOUT_DIR) KIT_DIR=$(KIT_DIR) laypnr -exit tools/write_gds.tcl 2>&1 \
	  | tee $(ECO1_LAYOUT_DIR)/write_gds.log
	$$PYTHON_EXE scripts/gds_pins.py $(ECO1_LAYOUT_DIR)/final_raw.gds $(ECO1_LAYOUT_DIR)/final.gds 2>&1 \
	  | tee -a $(ECO1_LAYOUT_DIR)/write_gds.log
	rm -f $(ECO1_LAYOUT_DIR)/final_raw.gds

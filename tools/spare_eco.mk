# Spare-cell ECO on the routed layout, run by laypnr
# A metal-only change names its edit list, for example
#   make spare-eco SPARE_ECO_EDITS=eco/NAME/edits.tcl
# and gets its database, netlist, parasitics and GDS in build/spare_eco/layout. The release build
# never lets pins of ordinary cells move onto nets that no spare drives.

SPARE_ECO_BASE_DIR ?= build/layout
SPARE_ECO_DIR ?= build/spare_eco
SPARE_ECO_LAYOUT_DIR := $(SPARE_ECO_DIR)/layout
SPARE_ECO_EDITS ?=
SPARE_ECO_THREADS ?= 4
SPARE_ECO_INPUTS = flow/spare_eco.tcl flow/spare_eco_route.tcl scripts/def_splice.py tools/write_gds.tcl \
  scripts/gds_pins.py $(SPARE_ECO_BASE_DIR)/final.odb $(SPARE_ECO_BASE_DIR)/final.def $(SPARE_ECO_EDITS) $(ROUTED_SCRIPTS)

.PHONY: spare-eco

spare-eco: $(SPARE_ECO_LAYOUT_DIR)/final.gds

$(SPARE_ECO_LAYOUT_DIR)/inputs.stamp: FORCE $(SPARE_ECO_BASE_DIR)/final.odb $(SPARE_ECO_BASE_DIR)/final.def
	@[ -n "$(SPARE_ECO_EDITS)" ] || { echo "spare-eco: set SPARE_ECO_EDITS to the change's edit list"; exit 1; }
	@scripts/stamp.sh $@ $(SPARE_ECO_INPUTS) -- threads=$(SPARE_ECO_THREADS) "$(LAYOUT_VERSION)"

# Connect the spares as the edit list says, route the touched nets alone and write the GDS
# The parasitics are copied under the base layout's names, so that make handoff
# HANDOFF_LAYOUT_DIR=build/spare_eco/layout writes the change's views.
$(SPARE_ECO_LAYOUT_DIR)/final.odb $(SPARE_ECO_LAYOUT_DIR)/final.def $(SPARE_ECO_LAYOUT_DIR)/final.v \
  $(SPARE_ECO_LAYOUT_DIR)/final.gds &: $(SPARE_ECO_LAYOUT_DIR)/inputs.stamp
	$(LAYOUT_ENV) $(LAYOUT_SHIFT_ENV) LAYOUT_DIR=$(SPARE_ECO_BASE_DIR) LAYOUT_THREADS=$(SPARE_ECO_THREADS) \
	  ECO_DIR=$(SPARE_ECO_DIR) ECO_EDITS=$(SPARE_ECO_EDITS) ECO_ANY_PIN=0 laypnr -exit flow/spare_eco.tcl 2>&1 \
	  | tee $(SPARE_ECO_LAYOUT_DIR)/spare_eco.log
	cp $(SPARE_ECO_LAYOUT_DIR)/eco1.slow.spef $(SPARE_ECO_LAYOUT_DIR)/final.slow.spef
	cp $(SPARE_ECO_LAYOUT_DIR)/eco1.fast.spef $(SPARE_ECO_LAYOUT_DIR)/final.fast.spef
	LAYOUT_DIR=$(SPARE_ECO_LAYOUT_DIR) KIT_DIR=$(KIT_DIR) laypnr -exit tools/write_gds.tcl 2>&1 \
	  | tee $(SPARE_ECO_LAYOUT_DIR)/write_gds.log
	$$PYTHON_EXE scripts/gds_pins.py $(SPARE_ECO_LAYOUT_DIR)/final_raw.gds $(SPARE_ECO_LAYOUT_DIR)/final.gds 2>&1 \
	  | tee -a $(SPARE_ECO_LAYOUT_DIR)/write_gds.log
	rm -f $(SPARE_ECO_LAYOUT_DIR)/final_raw.gds

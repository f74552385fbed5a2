# Hand-off views: copies of the final layout, checks and read-back

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# Functional constraints of the 120 MHz and 108 MHz grades, named as the sign-off modes
HANDOFF_GRADE_SDCS := $(HANDOFF_DIR)/sdc/ppe_func120.sdc $(HANDOFF_DIR)/sdc/ppe_func.sdc
HANDOFF_RECORD := scripts/handoff_record.sh

# Copy the layout files as the finishing stage wrote them
HANDOFF_COPIES := gds/ppe.gds:final.gds layout/ppe.def:final.def layout/ppe.odb:final.odb netlist/ppe.v:final.v \
  spef/ppe.slow.spef:final.slow.spef spef/ppe.fast.spef:final.fast.spef
HANDOFF_COPIED := $(foreach pair,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(firstword $(subst :, ,$(pair))))

define handoff_copy
$(HANDOFF_DIR)/$(1): $(HANDOFF_LAYOUT_DIR)/$(2)
	@mkdir -p $$(@D)
	cp $$< $$@
	@$(HANDOFF_RECORD) $(HANDOFF_DIR)/records/copy_$$(notdir $$@).txt "cp $$< $$@" $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# Copy the approved cell list, its views and the script that derives them
HANDOFF_CELLS := $(addprefix $(HANDOFF_DIR)/cells/,$(notdir $(CELL_VIEWS)) cell_list.py)

$(HANDOFF_DIR)/cells/%: cells/%
	@mkdir -p $(@D)
	cp $< $@
	@$(HANDOFF_RECORD) $(HANDOFF_DIR)/records/cells_$*.txt "cp $< $@" $@

$(HANDOFF_DIR)/cells/cell_list.py: scripts/cell_list.py
	@mkdir -p $(@D)
	cp $< $@
	@$(HANDOFF_RECORD) $(HANDOFF_DIR)/records/cells_cell_list.py.txt "cp $< $@" $@

# Hold the routed netlist to the approved list
HANDOFF_CELL_CHECK_COMMAND := $(PYTHON) scripts/check_cells.py --approved $(HANDOFF_DIR)/cells/approved.txt \
  $(HANDOFF_DIR)/netlist/ppe.v

$(HANDOFF_DIR)/cells/check.txt: $(HANDOFF_DIR)/netlist/ppe.v $(HANDOFF_DIR)/cells/approved.txt scripts/check_cells.py
	$(HANDOFF_CELL_CHECK_COMMAND) | tee $@.tmp
	echo "The routed netlist netlist/ppe.v has no instance off the approved list." >> $@.tmp
	mv $@.tmp $@
	@$(HANDOFF_RECORD) $(HANDOFF_DIR)/records/cells_check.txt "$(HANDOFF_CELL_CHECK_COMMAND)" $@

# Read the abstract and each model back in a test top, clocked at each grade
HANDOFF_MODEL_READBACK := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/readback/model_$(corner).txt)
HANDOFF_MODEL_READBACK_COMMAND = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_FIGURES=$@ PDK_ROOT=$(PDK_ROOT) \
  openroad -no_splash -exit scripts/handoff_readback.tcl

$(HANDOFF_DIR)/readback/model_%.txt: $(HANDOFF_DIR)/lib/ppe_%.lib $(HANDOFF_DIR)/lef/ppe.lef $(HANDOFF_DIR)/layout/ppe.def \
  $(HANDOFF_GRADE_SDCS) scripts/handoff_readback.tcl tests/handoff/ppe_top.v flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	$(HANDOFF_MODEL_READBACK_COMMAND) 2>&1 | tee $(HANDOFF_DIR)/logs/readback_model_$*.log
	@$(HANDOFF_RECORD) $(HANDOFF_DIR)/records/readback_model_$*.txt "$(HANDOFF_MODEL_READBACK_COMMAND)" $@

# Compare the models' clock-to-output across the corners
HANDOFF_CORNERS_COMMAND := $(PYTHON) scripts/handoff_corners.py --out $(HANDOFF_DIR)/readback/corners.txt \
  $(HANDOFF_MODEL_READBACK)

$(HANDOFF_DIR)/readback/corners.txt: $(HANDOFF_MODEL_READBACK) scripts/handoff_corners.py
	$(HANDOFF_CORNERS_COMMAND)
	@$(HANDOFF_RECORD) $(HANDOFF_DIR)/records/readback_corners.txt "$(HANDOFF_CORNERS_COMMAND)" $@

# Time the netlists with each mode's constraints, both grades', and each corner's parasitics
# The fast corner reads the netlist with supplies, so that both netlists are read back.
$(HANDOFF_DIR)/readback/flat_ss_100C_1v60.txt: HANDOFF_FLAT_INPUTS := netlist/ppe.v spef/ppe.slow.spef
$(HANDOFF_DIR)/readback/flat_tt_025C_1v80.txt: HANDOFF_FLAT_INPUTS := netlist/ppe.v spef/ppe.typical.spef
$(HANDOFF_DIR)/readback/flat_ff_n40C_1v95.txt: HANDOFF_FLAT_INPUTS := netlist/ppe_pg.v spef/ppe.fast.spef
$(HANDOFF_DIR)/readback/flat_ss_100C_1v60.txt: $(addprefix $(HANDOFF_DIR)/,netlist/ppe.v spef/ppe.slow.spef)
$(HANDOFF_DIR)/readback/flat_tt_025C_1v80.txt: $(addprefix $(HANDOFF_DIR)/,netlist/ppe.v spef/ppe.typical.spef)
$(HANDOFF_DIR)/readback/flat_ff_n40C_1v95.txt: $(addprefix $(HANDOFF_DIR)/,netlist/ppe_pg.v spef/ppe.fast.spef)
HANDOFF_FLAT_READBACK := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/readback/flat_$(corner).txt)
HANDOFF_FLAT_READBACK_COMMAND = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(word 1,$(HANDOFF_FLAT_INPUTS)) HANDOFF_SPEF=$(HANDOFF_DIR)/$(word 2,$(HANDOFF_FLAT_INPUTS)) \
  HANDOFF_FIGURES=$@ KIT_DIR=$(KIT_DIR) PDK_ROOT=$(PDK_ROOT) sta -no_splash -exit -threads $(HANDOFF_THREADS) \
  scripts/handoff_flat.tcl

$(HANDOFF_DIR)/readback/flat_%.txt: $(HANDOFF_GRADE_SDCS) $(HANDOFF_DIR)/sdc/ppe_shift.sdc scripts/handoff_flat.tcl \
  $(KIT_VIEWS)
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	$(HANDOFF_FLAT_READBACK_COMMAND) 2>&1 | grep -v "^Warning 198: .* Creating black box for" \
	  | tee $(HANDOFF_DIR)/logs/readback_flat_$*.log
	@$(HANDOFF_RECORD) $(HANDOFF_DIR)/records/readback_flat_$*.txt "$(HANDOFF_FLAT_READBACK_COMMAND)" $@

# Insertion delays and minimum periods of the clock pins, from the three timing models, and the
# margin of each minimum period under each grade's period
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/ppe_$(corner).lib)
HANDOFF_CLOCKS_COMMAND := $(PYTHON) scripts/handoff_clocks.py $(HANDOFF_MODELS) \
  $(foreach sdc,$(HANDOFF_GRADE_SDCS),--sdc $(sdc)) --out $(HANDOFF_DIR)/readback/clocks.txt

$(HANDOFF_DIR)/readback/clocks.txt: $(HANDOFF_MODELS) $(HANDOFF_GRADE_SDCS) scripts/handoff_clocks.py
	@mkdir -p $(@D)
	$(HANDOFF_CLOCKS_COMMAND)
	@$(HANDOFF_RECORD) $(HANDOFF_DIR)/records/readback_clocks.txt "$(HANDOFF_CLOCKS_COMMAND)" $@

# Read the GDS back and hold its top cell and outline to the DEF's die area
HANDOFF_GDS_COMMAND := $${PYTHON_EXE:-python3} scripts/handoff_gds.py $(HANDOFF_DIR)/gds/ppe.gds \
  $(HANDOFF_DIR)/layout/ppe.def --top ppe --out $(HANDOFF_DIR)/readback/gds.txt

$(HANDOFF_DIR)/readback/gds.txt: $(HANDOFF_DIR)/gds/ppe.gds $(HANDOFF_DIR)/layout/ppe.def scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(HANDOFF_GDS_COMMAND)
	@$(HANDOFF_RECORD) $(HANDOFF_DIR)/records/readback_gds.txt "$(HANDOFF_GDS_COMMAND)" $@

# Every view, its checks and read-back, then the manifest
HANDOFF_ALL := $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/ppe_$(corner).lib) \
  $(HANDOFF_COPIED) $(HANDOFF_CELLS) $(HANDOFF_DIR)/cells/check.txt \
  $(HANDOFF_DIR)/readback/corners.txt $(HANDOFF_DIR)/readback/clocks.txt $(HANDOFF_FLAT_READBACK) \
  $(HANDOFF_DIR)/readback/gds.txt

.PHONY: handoff
handoff: $(HANDOFF_ALL)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) \
	  $(foreach name,final.odb final.def final.v final.gds final.slow.spef final.fast.spef,--source $(HANDOFF_LAYOUT_DIR)/$(name))

# Clock figures of the models against both grades, on a small model of their own
.PHONY: test-handoff
test-handoff:
	$(PYTHON) tests/handoff/test_clocks.py

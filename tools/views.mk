# Hand-off views written by laypnr from the final routed database

HANDOFF_THREADS ?= 4
HANDOFF_ENV := LAYOUT_DIR=$(abspath $(HANDOFF_LAYOUT_DIR)) KIT_DIR=$(KIT_DIR) LAYOUT_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_READ_INPUTS := $(LAYOUT_SETTINGS) tools/views_options.tcl $(HANDOFF_LAYOUT_DIR)/final.odb $(KIT_VIEWS)

# Abstract, netlist with supplies, constraints by mode and typical parasitics, in one session
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,lef/ppe.lef netlist/ppe_pg.v sdc/ppe_func120.sdc sdc/ppe_func.sdc \
  sdc/ppe_shift.sdc sdc/ppe_func_model.sdc spef/ppe.typical.spef)
HANDOFF_VIEWS_COMMAND := $(HANDOFF_ENV) laypnr -exit flow/handoff_views.tcl

$(HANDOFF_VIEWS) &: flow/handoff_views.tcl flow/read_design.tcl flow/queries.tcl $(HANDOFF_READ_INPUTS) \
  $(HANDOFF_LAYOUT_DIR)/final.slow.spef $(HANDOFF_LAYOUT_DIR)/final.fast.spef $(FUNC_SDC) constraints/ppe_shift.sdc \
  cells/dont_use.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_VIEWS_COMMAND) 2>&1 | tee $(HANDOFF_DIR)/logs/views.log
	@scripts/handoff_record.sh $(HANDOFF_DIR)/records/views.txt "$(HANDOFF_VIEWS_COMMAND)" $(HANDOFF_VIEWS)

# Timing model of each corner, each in a session of its own, on that corner's parasitics
$(HANDOFF_DIR)/lib/ppe_ss_100C_1v60.lib: HANDOFF_SPEF := $(HANDOFF_LAYOUT_DIR)/final.slow.spef
$(HANDOFF_DIR)/lib/ppe_tt_025C_1v80.lib: HANDOFF_SPEF := $(HANDOFF_DIR)/spef/ppe.typical.spef
$(HANDOFF_DIR)/lib/ppe_ff_n40C_1v95.lib: HANDOFF_SPEF := $(HANDOFF_LAYOUT_DIR)/final.fast.spef
$(HANDOFF_DIR)/lib/ppe_ss_100C_1v60.lib: $(HANDOFF_LAYOUT_DIR)/final.slow.spef
$(HANDOFF_DIR)/lib/ppe_tt_025C_1v80.lib: $(HANDOFF_DIR)/spef/ppe.typical.spef
$(HANDOFF_DIR)/lib/ppe_ff_n40C_1v95.lib: $(HANDOFF_LAYOUT_DIR)/final.fast.spef
HANDOFF_MODEL_COMMAND = $(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_SPEF) laypnr -exit flow/handoff_model.tcl

$(HANDOFF_DIR)/lib/ppe_%.lib: flow/handoff_model.tcl $(HANDOFF_DIR)/sdc/ppe_func_model.sdc $(HANDOFF_READ_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_MODEL_COMMAND) 2>&1 | tee $(HANDOFF_DIR)/logs/model_$*.log
	@scripts/handoff_record.sh $(HANDOFF_DIR)/records/model_$*.txt "$(HANDOFF_MODEL_COMMAND)" $@

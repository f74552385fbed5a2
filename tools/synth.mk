# Synthesis steps, run by gatesyn

# Point SYNTH_DIR and SYNTH_DESIGN at another folder and design file to synthesize another copy of
# the RTL there, as the functional ECO does; the defaults give the frozen design's synthesis.
SYNTH_DIR ?= build/synth
SYNTH_DESIGN ?= design.json
SYNTH_THREADS ?= 8
SYNTH_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_DESIGN))
SYNTH_LIBS := $(KIT_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_TT_1p8V_25C.lib)
SYNTH_LEFS := $(KIT_HD)/techlef/sky130_fd_sc_hd__max.tlef $(KIT_HD)/lef/sky130_fd_sc_hd.lef \
  $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lef/$(macro).lef)
SYNTH_INPUTS := tools/synth.tcl tools/synth.mk $(SYNTH_DESIGN) $(SYNTH_RTL) $(FUNC_SDC) cells/dont_use.txt $(SYNTH_LIBS) $(SYNTH_LEFS)

$(SYNTH_DIR)/inputs.stamp: FORCE cells/dont_use.txt
	@scripts/stamp.sh $@ $(SYNTH_INPUTS) -- N_STATES=$(N_STATES) "$(shell gatesyn --version)"

# Synthesize at the slow corner; the log keeps gatesyn's notes
$(SYNTH_DIR)/ppe.v: $(SYNTH_DIR)/inputs.stamp
	rm -rf $(SYNTH_DIR)/stages
	printf '%s\n' $(SYNTH_RTL) > $(SYNTH_DIR)/files.txt
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(N_STATES) $(SYNTH_THREADS) \
	  2>&1 | tee $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/counts.stamp: FORCE $(SYNTH_DIR)/ppe.v
	@scripts/stamp.sh $@ $(SYNTH_DIR)/ppe.v cells/cells.tsv scripts/cell_counts.py

$(SYNTH_DIR)/cell_counts.txt: $(SYNTH_DIR)/counts.stamp
	$(PYTHON) scripts/cell_counts.py $(SYNTH_DIR)/ppe.v -o $@

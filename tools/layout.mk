# Layout steps, run by laypnr; pictures and the floorplan check by openroad

LAYOUT_DIR := build/layout
KIT_DIR := build/kit
LAYOUT_THREADS ?= 8
LAYOUT_NETLIST ?= build/synth/ppe.v
LAYOUT_SDC ?= constraints/ppe_func.sdc
LAYOUT_PNG ?= doc/layout.png
LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) KIT_DIR=$(KIT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC))
LAYOUT_VERSION := $(shell laypnr -version 2>&1 | head -1)
KIT_VIEWS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro).lef $(KIT_DIR)/$(macro)_TT_1p8V_25C.lib)
FLOORPLAN_INPUTS := flow/settings.tcl flow/floorplan.tcl flow/queries.tcl flow/power_grid.tcl flow/scan_swap.tcl \
  $(LAYOUT_NETLIST) $(FUNC_SDC) cells/dont_use.tcl $(KIT_VIEWS)
PLACE_INPUTS := flow/settings.tcl flow/place.tcl flow/queries.tcl flow/scan_stitch.tcl flow/place_report.tcl \
  $(LAYOUT_DIR)/floorplan.odb $(FUNC_SDC) cells/dont_use.tcl $(KIT_VIEWS)
ROUTE_INPUTS := flow/settings.tcl flow/global_route.tcl $(LAYOUT_DIR)/cts.odb $(FUNC_SDC) \
  constraints/ppe_shift.sdc cells/dont_use.tcl $(KIT_VIEWS)
CTS_INPUTS := flow/settings.tcl flow/cts.tcl flow/queries.tcl $(LAYOUT_DIR)/place.odb $(FUNC_SDC) \
  constraints/ppe_shift.sdc cells/dont_use.tcl $(KIT_VIEWS)

.PHONY: kit floorplan place cts global-route layout-picture check-floorplan

# Run-time copies of the SRAM views
kit: $(KIT_VIEWS)

$(KIT_DIR)/inputs.stamp: FORCE
	@scripts/stamp.sh $@ flow/kit_views.tcl flow/settings.tcl \
	  $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lef/$(macro).lef $(KIT_SRAM)/lib/$(macro)_TT_1p8V_25C.lib)

$(KIT_VIEWS) &: $(KIT_DIR)/inputs.stamp
	KIT_DIR=$(KIT_DIR) tclsh flow/kit_views.tcl

# Floorplan: macros, rows, taps, power grid, pins and the scan flop swap
floorplan: $(LAYOUT_DIR)/floorplan.odb

$(LAYOUT_DIR)/floorplan.stamp: FORCE $(KIT_VIEWS)
	@scripts/stamp.sh $@ $(FLOORPLAN_INPUTS) -- threads=$(LAYOUT_THREADS) "$(LAYOUT_VERSION)"

$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def &: $(LAYOUT_DIR)/floorplan.stamp
	$(LAYOUT_ENV) laypnr -exit flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan.log

# Placement: survivor guides, scan stitching, repair and legalisation
place: $(LAYOUT_DIR)/place.odb

$(LAYOUT_DIR)/place.stamp: FORCE $(LAYOUT_DIR)/floorplan.odb
	@scripts/stamp.sh $@ $(PLACE_INPUTS) -- threads=$(LAYOUT_THREADS) "$(LAYOUT_VERSION)"

$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place_timing.rpt &: $(LAYOUT_DIR)/place.stamp
	$(LAYOUT_ENV) laypnr -exit flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/place.log

# Clock tree: trees, constraints behind them, setup and hold repair in both modes
cts: $(LAYOUT_DIR)/cts.odb

$(LAYOUT_DIR)/cts.stamp: FORCE $(LAYOUT_DIR)/place.odb
	@scripts/stamp.sh $@ $(CTS_INPUTS) -- threads=$(LAYOUT_THREADS) "$(LAYOUT_VERSION)"

$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def &: $(LAYOUT_DIR)/cts.stamp
	$(LAYOUT_ENV) LAYOUT_SHIFT_SDC=$(abspath constraints/ppe_shift.sdc) laypnr -exit flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/cts.log

# Global route with antenna repair
global-route: $(LAYOUT_DIR)/global_route.odb

$(LAYOUT_DIR)/global_route.stamp: FORCE $(LAYOUT_DIR)/cts.odb
	@scripts/stamp.sh $@ $(ROUTE_INPUTS) -- threads=$(LAYOUT_THREADS) "$(LAYOUT_VERSION)"

$(LAYOUT_DIR)/global_route.odb $(LAYOUT_DIR)/global_route.guide &: $(LAYOUT_DIR)/global_route.stamp
	$(LAYOUT_ENV) LAYOUT_SHIFT_SDC=$(abspath constraints/ppe_shift.sdc) laypnr -exit flow/global_route.tcl 2>&1 \
	  | tee $(LAYOUT_DIR)/global_route.log

# Picture of the latest placement
layout-picture: $(LAYOUT_DIR)/place.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/place.def LAYOUT_PNG=$(LAYOUT_PNG) \
	  openroad -no_splash -exit scripts/render_layout.tcl

# Floorplan and scan targets of the placed design
check-floorplan: $(LAYOUT_DIR)/place.def $(KIT_VIEWS)
	LAYOUT_DEF=$(LAYOUT_DIR)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl

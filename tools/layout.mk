# Layout steps, run by laypnr; pictures and the floorplan check by openroad

LAYOUT_DIR := build/layout
KIT_DIR := build/kit
# The layout repeats exactly at a given thread count; release 1.1 was built at 6
LAYOUT_THREADS ?= 6
LAYOUT_NETLIST ?= build/synth/ppe.v
LAYOUT_SDC ?= constraints/ppe_func.sdc
LAYOUT_PNG ?= doc/layout.png
LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) KIT_DIR=$(KIT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC))
LAYOUT_VERSION := $(shell laypnr -version 2>&1 | head -1)
KIT_VIEWS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro).lef $(KIT_DIR)/$(macro)_TT_1p8V_25C.lib)
KIT_POWER_VIEWS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro)_estimate_power.lib)
LAYOUT_SETTINGS := flow/settings.tcl tools/layout_options.tcl
FLOORPLAN_INPUTS := $(LAYOUT_SETTINGS) flow/floorplan.tcl flow/queries.tcl flow/power_grid.tcl flow/scan_swap.tcl \
  $(LAYOUT_NETLIST) $(FUNC_SDC) cells/dont_use.tcl $(KIT_VIEWS)
PLACE_INPUTS := $(LAYOUT_SETTINGS) flow/place.tcl flow/queries.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/place_report.tcl \
  flow/fanout_trees.tcl \
  $(LAYOUT_DIR)/floorplan.odb $(FUNC_SDC) cells/dont_use.tcl $(KIT_VIEWS)
ROUTE_INPUTS := $(LAYOUT_SETTINGS) flow/global_route.tcl flow/queries.tcl flow/recover_area.tcl flow/size_drivers.tcl cells/approved.txt \
  $(LAYOUT_DIR)/cts.odb $(FUNC_SDC) \
  constraints/ppe_shift.sdc cells/dont_use.tcl $(KIT_VIEWS)
CTS_INPUTS := $(LAYOUT_SETTINGS) flow/cts.tcl flow/queries.tcl flow/surplus_buffers.tcl $(LAYOUT_DIR)/place.odb \
  $(FUNC_SDC) \
  constraints/ppe_shift.sdc cells/dont_use.tcl $(KIT_VIEWS)
ROUTED_SCRIPTS := $(LAYOUT_SETTINGS) flow/read_design.tcl flow/queries.tcl flow/extract.tcl flow/routed_timing.tcl \
  $(FUNC_SDC) constraints/ppe_shift.sdc cells/dont_use.tcl $(KIT_VIEWS)
DETAIL_ROUTE_INPUTS := flow/detail_route.tcl $(LAYOUT_DIR)/global_route.odb $(ROUTED_SCRIPTS)
ECO_INPUTS := flow/eco.tcl flow/size_drivers.tcl $(LAYOUT_DIR)/detail_route.odb $(ROUTED_SCRIPTS)
FINAL_INPUTS := flow/final.tcl tools/write_gds.tcl scripts/gds_pins.py $(LAYOUT_DIR)/eco.odb $(ROUTED_SCRIPTS)
LAYOUT_SHIFT_ENV := LAYOUT_SHIFT_SDC=$(abspath constraints/ppe_shift.sdc)
# Command that runs a layout Tcl script given after it, for the measurements outside this folder
LAYOUT_RUN := laypnr -exit

.PHONY: kit floorplan place cts global-route detail-route eco final layout-picture check-floorplan \
  check-routed clock-report

# Run-time copies of the SRAM views
kit: $(KIT_VIEWS) $(KIT_POWER_VIEWS)

$(KIT_DIR)/inputs.stamp: FORCE
	@scripts/stamp.sh $@ flow/kit_views.tcl $(LAYOUT_SETTINGS) \
	  $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lef/$(macro).lef $(KIT_SRAM)/lib/$(macro)_TT_1p8V_25C.lib)

$(KIT_VIEWS) $(KIT_POWER_VIEWS) &: $(KIT_DIR)/inputs.stamp
	KIT_DIR=$(KIT_DIR) tclsh flow/kit_views.tcl

# Floorplan: macros, rows, taps, power grid, pins and the scan flop swap
floorplan: $(LAYOUT_DIR)/floorplan.odb

$(LAYOUT_DIR)/floorplan.stamp: FORCE $(KIT_VIEWS) $(LAYOUT_NETLIST)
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

# Detailed route, with decap and fill cells placed ahead of it
detail-route: $(LAYOUT_DIR)/detail_route.odb

$(LAYOUT_DIR)/detail_route.stamp: FORCE $(LAYOUT_DIR)/global_route.odb
	@scripts/stamp.sh $@ $(DETAIL_ROUTE_INPUTS) -- threads=$(LAYOUT_THREADS) "$(LAYOUT_VERSION)"

$(LAYOUT_DIR)/detail_route.odb $(LAYOUT_DIR)/detail_route.def $(LAYOUT_DIR)/detail_route_drc.rpt &: \
  $(LAYOUT_DIR)/detail_route.stamp
	$(LAYOUT_ENV) $(LAYOUT_SHIFT_ENV) laypnr -exit flow/detail_route.tcl 2>&1 | tee $(LAYOUT_DIR)/detail_route.log

# ECO on the routed database: repair on extracted wires, route the touched nets again
eco: $(LAYOUT_DIR)/eco.odb

$(LAYOUT_DIR)/eco.stamp: FORCE $(LAYOUT_DIR)/detail_route.odb
	@scripts/stamp.sh $@ $(ECO_INPUTS) -- threads=$(LAYOUT_THREADS) "$(LAYOUT_VERSION)"

$(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco_drc.rpt &: $(LAYOUT_DIR)/eco.stamp
	$(LAYOUT_ENV) $(LAYOUT_SHIFT_ENV) laypnr -exit flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/eco.log

# Finishing: final database, DEF, netlist, SPEF and timing, GDS with the kit's and SRAM layouts
final: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.stamp: FORCE $(LAYOUT_DIR)/eco.odb
	@scripts/stamp.sh $@ $(FINAL_INPUTS) -- threads=$(LAYOUT_THREADS) "$(LAYOUT_VERSION)"

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds &: $(LAYOUT_DIR)/final.stamp
	$(LAYOUT_ENV) $(LAYOUT_SHIFT_ENV) laypnr -exit flow/final.tcl 2>&1 | tee $(LAYOUT_DIR)/final.log
	$(LAYOUT_ENV) laypnr -exit tools/write_gds.tcl 2>&1 | tee $(LAYOUT_DIR)/write_gds.log
	$$PYTHON_EXE scripts/gds_pins.py $(LAYOUT_DIR)/final_raw.gds $(LAYOUT_DIR)/final.gds 2>&1 | tee -a $(LAYOUT_DIR)/write_gds.log
	rm -f $(LAYOUT_DIR)/final_raw.gds

# Router checks after detailed route, against the open items of signoff/pending
ROUTED_CHECK_STAGE ?= detail_route
check-routed: $(LAYOUT_DIR)/$(ROUTED_CHECK_STAGE).odb
	$(LAYOUT_ENV) $(LAYOUT_SHIFT_ENV) LAYOUT_CHECK_STAGE=$(ROUTED_CHECK_STAGE) laypnr -exit scripts/check_routed.tcl

# Clock skew and insertion delay of the final layout, per clock and corner
clock-report: $(LAYOUT_DIR)/final.odb
	$(LAYOUT_ENV) $(LAYOUT_SHIFT_ENV) laypnr -exit scripts/clock_report.tcl 2>&1 | tee $(LAYOUT_DIR)/clock_report.txt

# Picture of the latest placement, or of the final routed layout
LAYOUT_PICTURE_DEF ?= $(LAYOUT_DIR)/place.def
LAYOUT_ROUTED ?= 0
layout-picture: $(LAYOUT_PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_PICTURE_DEF) LAYOUT_PNG=$(LAYOUT_PNG) LAYOUT_ROUTED=$(LAYOUT_ROUTED) \
	  openroad -no_splash -exit scripts/render_layout.tcl

# Floorplan and scan targets of the placed design
check-floorplan: $(LAYOUT_DIR)/place.def $(KIT_VIEWS)
	LAYOUT_DEF=$(LAYOUT_DIR)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl

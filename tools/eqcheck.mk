# Equivalence of the netlists and the RTL, run by eqcheck

EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800
EQUIVALENCE_LAYOUT ?= $(firstword $(wildcard build/layout/final.v build/layout/final.def build/layout/cts.def \
  build/layout/place.def))
EQCHECK_LAYOUT ?= $(EQUIVALENCE_LAYOUT)
# Point these at another layout, synthesis, design file and work folder to prove another copy of
# the RTL; the names carry no tool's, so that makefiles outside tools/ can set them
EQUIVALENCE_SYNTH_DIR ?= build/synth
EQUIVALENCE_DESIGN ?= design.json
EQUIVALENCE_BUILD ?= build/eqcheck
EQCHECK_ENV := EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) N_STATES=$(N_STATES) \
  PYTHON=$(PYTHON) PDK_ROOT=$(PDK_ROOT) EQCHECK_SYNTH_DIR=$(EQUIVALENCE_SYNTH_DIR) \
  EQCHECK_DESIGN=$(EQUIVALENCE_DESIGN) EQCHECK_BUILD=$(EQUIVALENCE_BUILD)

.PHONY: equivalence equivalence-synth

# Latest layout netlist against the RTL, with scan held off
equivalence: $(EQUIVALENCE_SYNTH_DIR)/ppe.v
	@[ -n "$(EQCHECK_LAYOUT)" ] || { echo "eqcheck: no layout in build/layout"; echo "EQUIVALENCE FAIL: layout"; exit 1; }
	$(EQCHECK_ENV) tools/eqcheck.sh layout $(EQCHECK_LAYOUT)

# Synthesized netlist against the RTL
equivalence-synth: $(EQUIVALENCE_SYNTH_DIR)/ppe.v
	$(EQCHECK_ENV) tools/eqcheck.sh synth $(EQUIVALENCE_SYNTH_DIR)/ppe.v

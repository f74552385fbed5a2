# Equivalence of the netlists and the RTL, run by eqcheck

EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800
EQCHECK_LAYOUT ?= $(firstword $(wildcard build/layout/final.v build/layout/final.def build/layout/cts.def \
  build/layout/place.def))
# Point these at another synthesis, design file and work folder to prove another copy of the RTL
EQCHECK_SYNTH_DIR ?= build/synth
EQCHECK_DESIGN ?= design.json
EQCHECK_BUILD ?= build/eqcheck
EQCHECK_ENV := EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) N_STATES=$(N_STATES) \
  PYTHON=$(PYTHON) PDK_ROOT=$(PDK_ROOT) EQCHECK_SYNTH_DIR=$(EQCHECK_SYNTH_DIR) EQCHECK_DESIGN=$(EQCHECK_DESIGN) \
  EQCHECK_BUILD=$(EQCHECK_BUILD)

.PHONY: equivalence equivalence-synth

# Latest layout netlist against the RTL, with scan held off
equivalence: $(EQCHECK_SYNTH_DIR)/ppe.v
	@[ -n "$(EQCHECK_LAYOUT)" ] || { echo "eqcheck: no layout in build/layout"; echo "EQUIVALENCE FAIL: layout"; exit 1; }
	$(EQCHECK_ENV) tools/eqcheck.sh layout $(EQCHECK_LAYOUT)

# Synthesized netlist against the RTL
equivalence-synth: $(EQCHECK_SYNTH_DIR)/ppe.v
	$(EQCHECK_ENV) tools/eqcheck.sh synth $(EQCHECK_SYNTH_DIR)/ppe.v

# Release 1.2.1 functional ECO on release 1.2's routed database

ECO1_DIR := build/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_PATCH_DIR ?= eco/release_1_2_1
ECO1_PATCHES = $(sort $(wildcard $(ECO1_PATCH_DIR)/*.patch))
ECO1_SOURCE_INPUTS = eco.mk scripts/eco_design.py design.json $(ECO1_PATCHES) \
  $(shell find rtl tb model -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco1-source eco1-synth eco1-check-cells eco1-scan-test eco1-equivalence eco1-four-state eco1-measure \
  eco1-check-targets eco1-gds-compare eco1-signoff

# Patched copy of the RTL, the bench and the model
# The copy is made afresh from the frozen sources each time, so a patch never meets its own output.
# The patches go in name order, without fuzz, and a hunk that does not apply stops the step.
eco1-source: $(ECO1_SOURCE)/design.json

$(ECO1_DIR)/source.stamp: FORCE
	@scripts/stamp.sh $@ $(ECO1_SOURCE_INPUTS) -- patches=$(ECO1_PATCH_DIR)

$(ECO1_SOURCE)/design.json: $(ECO1_DIR)/source.stamp
	@[ -n "$(ECO1_PATCHES)" ] || { echo "eco1-source: no patch in $(ECO1_PATCH_DIR)"; exit 1; }
	rm -rf $(ECO1_SOURCE) $(ECO1_SOURCE).tmp
	mkdir -p $(ECO1_SOURCE).tmp
	cp -r rtl tb model design.json $(ECO1_SOURCE).tmp/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1-source: applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO1_SOURCE).tmp < $$patch \
	    || { echo "eco1-source: FAIL $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	mv $(ECO1_SOURCE).tmp $(ECO1_SOURCE)
	$(PYTHON) scripts/eco_design.py $(ECO1_SOURCE)

# Synthesis of the patched RTL, the reference of the ECO's equivalence
eco1-synth: $(ECO1_SOURCE)/design.json cells/dont_use.txt
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO1_DIR)/synth SYNTH_DESIGN=$(ECO1_SOURCE)/design.json \
	  $(ECO1_DIR)/synth/ppe.v $(ECO1_DIR)/synth/cell_counts.txt

# Project checks on the ECO's build
# They only read what eco1-synth and eco1-layout left, and rebuild nothing of their own.
eco1-check-cells:
	$(MAKE) --no-print-directory check-cells CHECKED_NETLISTS="$(ECO1_DIR)/synth/ppe.v $(ECO1_LAYOUT_DIR)/final.v"

eco1-scan-test:
	$(MAKE) --no-print-directory scan-test SCAN_LAYOUT=$(ECO1_LAYOUT_DIR)/final.v SCAN_BUILD=$(ECO1_DIR)/scan

eco1-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_LAYOUT=$(ECO1_LAYOUT_DIR)/final.v \
	  EQUIVALENCE_SYNTH_DIR=$(ECO1_DIR)/synth EQUIVALENCE_DESIGN=$(ECO1_SOURCE)/design.json \
	  EQUIVALENCE_BUILD=$(ECO1_DIR)/equivalence

eco1-four-state:
	XCHECK_DESIGN=$(ECO1_SOURCE)/design.json XCHECK_MODELS=$(ECO1_SOURCE)/tb/models \
	  XCHECK_BUILD=$(CURDIR)/$(ECO1_DIR)/xcheck bash tools/xcheck.sh

eco1-measure:
	$(MAKE) --no-print-directory measure MEASURE_LAYOUT_DIR=$(ECO1_LAYOUT_DIR) MEASURE_DIR=$(ECO1_DIR)/measure

# Repeater target of the ECO's layout
# The layout's cells come from the frozen synthesis, so the check reads that one and the kit's
# views through a folder of links. Slew after detailed routing and the timing ECO's rounds belong
# to the stages that only release 1.2 runs.
$(ECO1_DIR)/targets/layout:
	mkdir -p $(@D)
	ln -sfn ../layout $(@D)/layout
	ln -sfn ../../synth $(@D)/synth
	ln -sfn ../../kit $(@D)/kit

eco1-check-targets: $(ECO1_DIR)/targets/layout
	$(MAKE) --no-print-directory check-targets CHECK_TARGETS_BUILD=$(ECO1_DIR)/targets CHECK_TARGETS_ONLY=repeaters

# Layer by layer comparison of the ECO's GDS with release 1.2's, for the release note
ECO1_GDS_BASE ?= $(LAYOUT_DIR)/final.gds
ECO1_GDS_THREADS ?= 4
eco1-gds-compare:
	$${PYTHON_EXE:-python3} scripts/gds_layer_diff.py $(ECO1_GDS_BASE) $(ECO1_LAYOUT_DIR)/final.gds \
	  --threads $(ECO1_GDS_THREADS) --out $(ECO1_DIR)/gds_compare.txt

# Digest of release 1.2's database
# base-digest is run once on release 1.2's own build after its release run, and its file committed;
# check-base-digest holds a rebuilt database to it before the ECO starts from that database.
BASE_DIGEST ?= runs/release_1_2.sha256
.PHONY: base-digest check-base-digest test-base-digest test-gds-layer-diff test-edit-rules

base-digest:
	$(PYTHON) scripts/base_digest.py write $(BASE_DIGEST) --layout-dir $(LAYOUT_DIR)

check-base-digest:
	$(PYTHON) scripts/base_digest.py check $(BASE_DIGEST) --layout-dir $(LAYOUT_DIR)

test-base-digest:
	$(PYTHON) tests/eco/test_base_digest.py

# Edit lists that break a rule of the spare ECO are refused, on release 1.2's layout
test-edit-rules: final
	LAYOUT_RUN="$(LAYOUT_RUN)" ECO_TEST_BASE_DIR=$(LAYOUT_DIR) KIT_DIR=$(KIT_DIR) $(PYTHON) tests/eco/test_edit_rules.py

test-gds-layer-diff:
	$${PYTHON_EXE:-python3} tests/eco/test_gds_layer_diff.py

# Sign-off of the ECO, after release 1.2's
# The two goals on slack take release 1.2's figures from its rows in the run record.
ECO1_RECORDED = $(shell awk -F, '$$1 == "ppe" && $$2 == "$(1)" { print $$3 }' runs/signoff.csv)
ECO1_RELEASE_SETUP_NS = $(call ECO1_RECORDED,setup_slack_ns)
ECO1_RELEASE_HOLD_NS = $(call ECO1_RECORDED,hold_slack_ns)
ECO1_SIGNOFF_DEFINES = $(if $(ECO1_RELEASE_SETUP_NS),-D release_setup_ns=$(ECO1_RELEASE_SETUP_NS)) \
  $(if $(ECO1_RELEASE_HOLD_NS),-D release_hold_ns=$(ECO1_RELEASE_HOLD_NS))

eco1-signoff: final $(KIT_POWER_VIEWS)
	@failed=""; \
	$(MAKE) check-base-digest || failed="$$failed check-base-digest"; \
	$(MAKE) eco1-source || failed="$$failed eco1-source"; \
	$(MAKE) eco1-synth || failed="$$failed eco1-synth"; \
	$(MAKE) eco1-layout || failed="$$failed eco1-layout"; \
	signoff run signoff/ppe_eco1.toml -j $(SIGNOFF_CORES) --out $(ECO1_DIR)/signoff $(ECO1_SIGNOFF_DEFINES) \
	  || failed="$$failed signoff"; \
	$(MAKE) eco1-check-cells || failed="$$failed eco1-check-cells"; \
	$(MAKE) eco1-measure || failed="$$failed eco1-measure"; \
	$(MAKE) eco1-check-targets || failed="$$failed eco1-check-targets"; \
	$(MAKE) eco1-equivalence || failed="$$failed eco1-equivalence"; \
	$(MAKE) eco1-scan-test || failed="$$failed eco1-scan-test"; \
	$(MAKE) eco1-four-state || failed="$$failed eco1-four-state"; \
	$(MAKE) eco1-gds-compare || failed="$$failed eco1-gds-compare"; \
	if [ -n "$$failed" ]; then echo "make eco1-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco1-signoff: every step passed"

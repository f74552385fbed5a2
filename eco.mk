# Tests of the spare-cell ECO's scripts
# The ECO script (flow/spare_eco.tcl) connects spare cells by an edit list on the routed database,
# routes the touched nets alone and splices their wiring back, for a metal-only change of this
# release. Release 1.2.1's change is rebuilt at its own commit.

.PHONY: test-gds-layer-diff test-edit-rules test-def-splice

# Edit lists that break a rule of the spare ECO are refused, on this release's layout
test-edit-rules: final
	LAYOUT_RUN="$(LAYOUT_RUN)" ECO_TEST_BASE_DIR=$(LAYOUT_DIR) KIT_DIR=$(KIT_DIR) $(PYTHON) tests/eco/test_edit_rules.py

test-gds-layer-diff:
	$${PYTHON_EXE:-python3} tests/eco/test_gds_layer_diff.py

test-def-splice:
	$(PYTHON) tests/eco/test_def_splice.py

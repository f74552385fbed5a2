# Scan shift test of the latest layout

SCAN_LAYOUT ?= $(firstword $(wildcard build/layout/final.v build/layout/final.def build/layout/cts.def \
  build/layout/place.def))
SCAN_BUILD ?= build/scan/run

.PHONY: scan-test

scan-test:
	SCAN_LAYOUT=$(SCAN_LAYOUT) SCAN_BUILD=$(SCAN_BUILD) PDK_ROOT=$(PDK_ROOT) tests/scan/run.sh

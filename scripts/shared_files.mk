# ============================================================================
# shared_files.mk
# A check and its failing case write no file in common
# ============================================================================
# Make runs each project check beside its failing case (make signoff in one
# make -j, CI through its job server), so the two modes must not write one
# file. shared-files runs each pair that needs no layout, one mode after the
# other, into an empty build folder of its own, and fails when a file is
# written by both (scripts/check_shared_files.py). The pairs that read the
# layouts (flat timing, clock latency, scan flush, floorplan, TopMetal2
# spacing, IR sum, power sources, strict antennas) are not run by it.
# shared-files-bad runs the same check on a small two-mode script whose modes
# write one scratch file, and must fail on that file only.

.PHONY: shared-files shared-files-bad

SHARED_BUILD  := build/shared_files
SHARED_PYTHON := $(or $(PYTHON_EXE),python3)

shared-files:
	mkdir -p $(SHARED_BUILD)
	status=0; \
	for pair in fourstate chain-latency; do \
	    $(SHARED_PYTHON) scripts/check_shared_files.py $$pair $(SHARED_BUILD)/$$pair \
	        "$(MAKE) --no-print-directory $$pair BUILD_DIR=$(SHARED_BUILD)/$$pair" \
	        "$(MAKE) --no-print-directory $$pair-bad BUILD_DIR=$(SHARED_BUILD)/$$pair" || status=1; \
	done; \
	exit $$status

shared-files-bad:
	mkdir -p $(SHARED_BUILD)
	! $(SHARED_PYTHON) scripts/check_shared_files.py two-modes $(SHARED_BUILD)/two_modes \
	    "tests/cases/shared_files/two_modes.sh" "tests/cases/shared_files/two_modes.sh --bad" \
	    > $(SHARED_BUILD)/two_modes.txt
	cat $(SHARED_BUILD)/two_modes.txt
	grep -q '^SHARED_FILES FAIL two-modes: 1 files written by both modes: scratch.txt$$' $(SHARED_BUILD)/two_modes.txt
	echo "SHARED_FILES bad case failed as it should"

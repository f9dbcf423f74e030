# ============================================================================
# scan_flush.mk
# Scan shift simulation of the routed netlists
# ============================================================================

FLOW_BUILD ?= $(or $(BUILD),build/flow)
SCAN_BUILD ?= build/scan

.PHONY: scan-flush scan-flush-bad

# Every chain of the tile, then of the top with its six tiles
scan-flush:
	FLOW_BUILD=$(FLOW_BUILD) SCAN_BUILD=$(SCAN_BUILD) scripts/scan_flush.sh tile
	FLOW_BUILD=$(FLOW_BUILD) SCAN_BUILD=$(SCAN_BUILD) scripts/scan_flush.sh top

# Two chains of the tile cross over in a copy of its netlist; this target
# passes only when the chain check itself fails.
scan-flush-bad:
	! FLOW_BUILD=$(FLOW_BUILD) SCAN_BUILD=$(SCAN_BUILD) scripts/scan_flush.sh tile --bad
	grep -q '^SCAN FAIL chain' $(SCAN_BUILD)/tile_bad/scan_flush.log

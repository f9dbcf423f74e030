# ============================================================================
# flat_timing.mk
# Flat timing and clock checks across the hierarchy
# ============================================================================

FLOW_BUILD ?= $(or $(BUILD),build/flow)
FLAT_BUILD ?= build/flat
FLAT_JOBS  ?= 2

.PHONY: flat-timing flat-timing-bad clock-latency clock-latency-bad

# Both levels' parasitics at sign-off's scaling, into folder $(1)
define flat_parasitics
	rm -rf $(1) && mkdir -p $(1)
	for level in hillas_tile hillas_top; do \
	    FLOW_BUILD=$(FLOW_BUILD) FLAT_DIR=$(1) FLAT_LEVEL=$$level THREADS=1 \
	        openroad -no_init -no_splash -exit scripts/flat_parasitics.tcl > $(1)/$${level}_parasitics.log 2>&1 \
	        || { tail -n 20 $(1)/$${level}_parasitics.log; exit 1; }; \
	    grep '^FLAT PARASITICS' $(1)/$${level}_parasitics.log; \
	done
endef

# One session a line of $(3) ("NAME CORNER"), at most FLAT_JOBS at a time:
# script $(1), folder $(2), NAME into the variable $(4), CORNER into $(5),
# further settings $(6)
define flat_sessions
	printf '%s\n' $(3) | xargs -P $(FLAT_JOBS) -L 1 sh -c ' \
	    log=$(2)/$$0_$$1.log; \
	    FLOW_BUILD=$(FLOW_BUILD) FLAT_DIR=$(2) $(4)=$$0 $(5)=$$1 $(6) \
	        sta -no_init -no_splash -exit $(1) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    grep "^CLOCKS\|^FLAT TABLE\|^FLAT REFERENCE" $$log'
endef

# ----------------------------------------------------------------------------
# Tile models against flat timing
# ----------------------------------------------------------------------------
flat-timing:
	$(call flat_parasitics,$(FLAT_BUILD)/timing)
	$(call flat_sessions,scripts/flat_timing.tcl,$(FLAT_BUILD)/timing,'model slow' 'model fast',FLAT_VIEW,FLAT_CORNER)
	$(call flat_sessions,scripts/flat_timing.tcl,$(FLAT_BUILD)/timing,'flat slow' 'flat fast',FLAT_VIEW,FLAT_CORNER)
	FLAT_DIR=$(FLAT_BUILD)/timing tclsh scripts/flat_compare.tcl > $(FLAT_BUILD)/timing/flat_compare.log; \
	    status=$$?; cat $(FLAT_BUILD)/timing/flat_compare.log; exit $$status

# The east_out_core clock-to-output arc of the tile's fast model is made
# 50 % slower; this target passes only when the comparison fails on it.
# Only the late arc is scaled, so the miss shows in setup, not in hold.
flat-timing-bad:
	$(call flat_parasitics,$(FLAT_BUILD)/timing_bad)
	tclsh scripts/flat_bad_lib.tcl $(FLOW_BUILD)/hillas_tile/hillas_tile_fast.lib \
	    $(FLAT_BUILD)/timing_bad/hillas_tile_fast_bad.lib east_out_core 1.5
	$(call flat_sessions,scripts/flat_timing.tcl,$(FLAT_BUILD)/timing_bad,'model fast',FLAT_VIEW,FLAT_CORNER,FLAT_TILE_LIB=$(FLAT_BUILD)/timing_bad/hillas_tile_fast_bad.lib)
	$(call flat_sessions,scripts/flat_timing.tcl,$(FLAT_BUILD)/timing_bad,'flat fast',FLAT_VIEW,FLAT_CORNER,FLAT_TILE_LIB=$(FLAT_BUILD)/timing_bad/hillas_tile_fast_bad.lib)
	! FLAT_DIR=$(FLAT_BUILD)/timing_bad FLAT_CORNERS=fast tclsh scripts/flat_compare.tcl \
	    > $(FLAT_BUILD)/timing_bad/flat_compare.log
	cat $(FLAT_BUILD)/timing_bad/flat_compare.log
	grep -q '^FLAT FAIL' $(FLAT_BUILD)/timing_bad/flat_compare.log
	awk '$$1 ~ /^[-+][0-9]/ && $$3 == "fast" && $$4 ~ /east_out_core$$/ && ($$1 > 0.1 || $$1 < -0.1) { found = 1 } \
	    END { exit !found }' $(FLAT_BUILD)/timing_bad/flat_compare.txt

# ----------------------------------------------------------------------------
# Clock latency and skew
# ----------------------------------------------------------------------------
clock-latency:
	$(call flat_parasitics,$(FLAT_BUILD)/clocks)
	$(call flat_sessions,scripts/clock_latency.tcl,$(FLAT_BUILD)/clocks,'flat slow' 'flat fast' 'tile slow' 'tile fast',CLOCK_SCOPE,CLOCK_CORNER)

# One leaf buffer of the tile's tree is set 1 ns slow at the fast corner;
# this target passes only when the clock check fails on it.
clock-latency-bad:
	$(call flat_parasitics,$(FLAT_BUILD)/clocks_bad)
	! $(call flat_sessions,scripts/clock_latency.tcl,$(FLAT_BUILD)/clocks_bad,'tile fast',CLOCK_SCOPE,CLOCK_CORNER,CLOCK_EXTRA=tests/cases/clock_latency/slow_leaf.tcl)
	grep -q '^BAD INPUT clock buffer' $(FLAT_BUILD)/clocks_bad/tile_fast.log
	grep -q '^CLOCKS FAIL tile fast: hillas_tile skew' $(FLAT_BUILD)/clocks_bad/tile_fast.log

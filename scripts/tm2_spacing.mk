# ============================================================================
# tm2_spacing.mk
# Wide TopMetal2 line spacing of both levels
# ============================================================================

.PHONY: tm2-spacing tm2-spacing-bad

TM2_TILE_GDS ?= build/flow/hillas_tile/6_final.gds
TM2_TOP_GDS  ?= build/flow/hillas_top/6_final.gds
TM2_BUILD    := $(or $(BUILD_DIR),build/tm2_spacing)

# The top carries its grid on TopMetal2, so a top without it is an error.
# tm2_spacing-bad writes a small GDS with one pair of wide lines 3 um apart
# among three pairs that keep the rule, and expects exactly that one.
tm2-spacing:
	$(or $(PYTHON_EXE),python3) scripts/check_tm2_spacing.py $(TM2_TILE_GDS)
	$(or $(PYTHON_EXE),python3) scripts/check_tm2_spacing.py --require-shapes $(TM2_TOP_GDS)

tm2-spacing-bad:
	mkdir -p $(TM2_BUILD)
	$(or $(PYTHON_EXE),python3) tests/cases/tm2/gen_tm2_bad.py $(TM2_BUILD)/tm2_bad.gds
	! $(or $(PYTHON_EXE),python3) scripts/check_tm2_spacing.py $(TM2_BUILD)/tm2_bad.gds > $(TM2_BUILD)/tm2_spacing_bad.log
	cat $(TM2_BUILD)/tm2_spacing_bad.log
	grep -q '^TM2_SPACING FAIL: 1 close pairs' $(TM2_BUILD)/tm2_spacing_bad.log

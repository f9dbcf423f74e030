# ============================================================================
# checks.mk
# Project checks outside the sign-off command
# ============================================================================

.PHONY: fourstate fourstate-bad

# Four-state simulation after both resets at their minimum lengths;
# fourstate-bad shows that the check fails when the resets never act.
fourstate:
	scripts/fourstate_reset.sh

fourstate-bad:
	! scripts/fourstate_reset.sh --bad
	grep -q '^FOURSTATE FAIL' $(or $(BUILD_DIR),build/fourstate)/fourstate_bad.log

# ============================================================================
# cases.mk
# Regeneration of the testbench cases from the model
# ============================================================================

PYTHON ?= python3

.PHONY: cases
cases:
	$(PYTHON) model/gen_cases.py

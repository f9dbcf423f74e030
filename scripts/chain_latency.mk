# ============================================================================
# chain_latency.mk
# Moment chain latency check
# ============================================================================

.PHONY: chain-latency chain-latency-bad

# One event through the top's RTL, from tile 0's chain output to the sums
# register; chain_latency-bad holds the same run to 6 cycles and must fail.
chain-latency:
	scripts/check_chain_latency.sh

chain-latency-bad:
	! scripts/check_chain_latency.sh --bad
	grep -q '^CHAIN_LATENCY FAIL' $(or $(BUILD_DIR),build/chain_latency)/chain_latency_bad.log

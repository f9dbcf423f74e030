# ============================================================================
# ir_sum.mk
# Static IR drop of both levels added per rail
# ============================================================================

.PHONY: ir-sum ir-sum-bad

IR_TILE_REPORT ?= build/flow/signoff_tile/report.json
IR_TOP_REPORT  ?= build/signoff/hillas_top/report.json

# ir_sum-bad reads two small reports whose VDD drops add to 3.1 %.
ir-sum:
	$(or $(PYTHON_EXE),python3) scripts/check_ir_sum.py --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT)

ir-sum-bad:
	mkdir -p $(or $(BUILD_DIR),build/ir_sum)
	! $(or $(PYTHON_EXE),python3) scripts/check_ir_sum.py --tile tests/cases/ir/hillas_tile_report.json \
	    --top tests/cases/ir/hillas_top_report.json > $(or $(BUILD_DIR),build/ir_sum)/ir_sum_bad.log
	cat $(or $(BUILD_DIR),build/ir_sum)/ir_sum_bad.log
	grep -q '^IR_SUM FAIL: VDD sum' $(or $(BUILD_DIR),build/ir_sum)/ir_sum_bad.log

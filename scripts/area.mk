# ============================================================================
# area.mk
# Area of each unit at synthesis
# ============================================================================

.PHONY: area-report area-report-bad

AREA_BUILD  := $(BUILD)/area
AREA_LIBS   := --lib $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
AREA_FOLD   := --fold hillas_clock_gate --fold hillas_sync --fold hillas_reset_sync --fold hillas_reset_sync_assert

# The flow's synthesis flattens the design, so the units are measured in a
# second synthesis of the same RTL and settings with the hierarchy kept. Its
# flops are checked against the flat netlist's, instance by instance.
define area_synth
$(AREA_BUILD)/$(1)/1_2_yosys.v: $(BUILD)/stamps/$(2)_1_2_yosys_v.sha
	rm -rf $(AREA_BUILD)/$(1)
	mkdir -p $(AREA_BUILD)/$(1)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile HILLAS_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(AREA_BUILD)/orfs \
	    NUM_CORES=$(THREADS) SYNTH_HIERARCHICAL=1 DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    RESULTS_DIR=$(CURDIR)/$(AREA_BUILD)/$(1) clean_synth $(CURDIR)/$(AREA_BUILD)/$(1)/1_2_yosys.v \
	    > $(AREA_BUILD)/$(1).log 2>&1
	test -s $$@
endef

$(eval $(call area_synth,hillas_tile,tile))
$(eval $(call area_synth,hillas_top,top))

# The report names the commit, and says so when the RTL differs from it.
AREA_SOURCE    := commit $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD -- rtl 2>/dev/null || echo ' with changed RTL')

AREA_PLAN_TILE := --plan "(total)=15,000 placed cells (plan)" \
                  --plan "u_queue=42 x 25 bits"
AREA_PLAN_TOP  := --plan "(total)=16,000 placed cells (plan)"

area-report: $(AREA_BUILD)/hillas_tile/1_2_yosys.v $(AREA_BUILD)/hillas_top/1_2_yosys.v $(TILE)/1_2_yosys.v $(TOP)/1_2_yosys.v
	$(PYTHON_EXE) scripts/area_by_unit.py --level hillas_tile --hier $(AREA_BUILD)/hillas_tile/1_2_yosys.v \
	    --flat $(TILE)/1_2_yosys.v $(AREA_LIBS) $(AREA_FOLD) $(AREA_PLAN_TILE) --source "$(AREA_SOURCE)" --out runs/area_by_unit_tile.txt \
	    | tee $(AREA_BUILD)/hillas_tile.report | tail -1
	grep -q '^AREA_BY_UNIT PASS' $(AREA_BUILD)/hillas_tile.report
	$(PYTHON_EXE) scripts/area_by_unit.py --level hillas_top --hier $(AREA_BUILD)/hillas_top/1_2_yosys.v \
	    --flat $(TOP)/1_2_yosys.v $(AREA_LIBS) $(AREA_FOLD) $(AREA_PLAN_TOP) --source "$(AREA_SOURCE)" --out runs/area_by_unit_top.txt \
	    | tee $(AREA_BUILD)/hillas_top.report | tail -1
	grep -q '^AREA_BY_UNIT PASS' $(AREA_BUILD)/hillas_top.report

# The report must fail on a cell without an area and on a netlist without
# the level, and must add up a small known hierarchy.
AREA_BAD := build/area_bad

area-report-bad:
	rm -rf $(AREA_BAD)
	mkdir -p $(AREA_BAD)
	printf '%s\n' 'library (small) {' '  cell (and2) {' '    area : 2.0 ;' '  }' '  cell (dff) {' '    area : 5.0 ;' \
	    '    ff (IQ, IQN) {' '    }' '  }' '}' > $(AREA_BAD)/small.lib
	printf '%s\n' 'module leaf(a, q);' '  and2 g1 (.A(a));' '  dff r1 (.D(a));' 'endmodule' \
	    'module top(a);' '  leaf u_a (.a(a));' '  leaf u_b (.a(a));' '  and2 g2 (.A(a));' 'endmodule' > $(AREA_BAD)/hier.v
	printf '%s\n' 'module top(a);' '  dff \u_a.r1 (.D(a));' '  dff \u_b.r1 (.D(a));' '  and2 g2 (.A(a));' 'endmodule' > $(AREA_BAD)/flat.v
	$(PYTHON_EXE) scripts/area_by_unit.py --level top --hier $(AREA_BAD)/hier.v --flat $(AREA_BAD)/flat.v \
	    --lib $(AREA_BAD)/small.lib --out $(AREA_BAD)/good.txt > $(AREA_BAD)/good.log
	grep -q '^AREA_BY_UNIT PASS' $(AREA_BAD)/good.log
	grep -qE '^\(total\) +5 +16 100.0% +2 +2' $(AREA_BAD)/good.txt
	sed 's/and2 g1/nand9 g1/' $(AREA_BAD)/hier.v > $(AREA_BAD)/unknown.v
	! $(PYTHON_EXE) scripts/area_by_unit.py --level top --hier $(AREA_BAD)/unknown.v --flat $(AREA_BAD)/flat.v \
	    --lib $(AREA_BAD)/small.lib --out $(AREA_BAD)/unknown.txt > $(AREA_BAD)/unknown.log
	grep -q '^AREA_BY_UNIT FAIL top: cells with no area: nand9' $(AREA_BAD)/unknown.log
	! $(PYTHON_EXE) scripts/area_by_unit.py --level other --hier $(AREA_BAD)/hier.v --flat $(AREA_BAD)/flat.v \
	    --lib $(AREA_BAD)/small.lib --out $(AREA_BAD)/other.txt > $(AREA_BAD)/other.log
	grep -q '^AREA_BY_UNIT FAIL other: module other not in' $(AREA_BAD)/other.log
	echo "AREA_REPORT_BAD PASS: a known hierarchy adds up, an unknown cell and a missing level fail"

# ============================================================================
# area.mk
# Area of each unit at synthesis
# ============================================================================

.PHONY: area-report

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

AREA_PLAN_TILE := --plan "(total)=15,000 placed cells (plan)" \
                  --plan "u_queue=42 x 33 bits"
AREA_PLAN_TOP  := --plan "(total)=16,000 placed cells (plan)"

area-report: $(AREA_BUILD)/hillas_tile/1_2_yosys.v $(AREA_BUILD)/hillas_top/1_2_yosys.v $(TILE)/1_2_yosys.v $(TOP)/1_2_yosys.v
	$(PYTHON_EXE) scripts/area_by_unit.py --level hillas_tile --hier $(AREA_BUILD)/hillas_tile/1_2_yosys.v \
	    --flat $(TILE)/1_2_yosys.v $(AREA_LIBS) $(AREA_FOLD) $(AREA_PLAN_TILE) --out runs/area_by_unit_tile.txt \
	    | tee $(AREA_BUILD)/hillas_tile.report | tail -1
	grep -q '^AREA_BY_UNIT PASS' $(AREA_BUILD)/hillas_tile.report
	$(PYTHON_EXE) scripts/area_by_unit.py --level hillas_top --hier $(AREA_BUILD)/hillas_top/1_2_yosys.v \
	    --flat $(TOP)/1_2_yosys.v $(AREA_LIBS) $(AREA_FOLD) $(AREA_PLAN_TOP) --out runs/area_by_unit_top.txt \
	    | tee $(AREA_BUILD)/hillas_top.report | tail -1
	grep -q '^AREA_BY_UNIT PASS' $(AREA_BUILD)/hillas_top.report

# ============================================================================
# Makefile
# Synthesis, layout and check targets of both levels
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
BUILD       := build/flow
TILE        := $(BUILD)/hillas_tile
TOP         := $(BUILD)/hillas_top
THREADS     ?= 8
# The routed ECO repeats exactly only at one thread count, so it is pinned.
ECO_THREADS := 8
# The top's detailed routes (route, final stage and routed ECO) run alone on
# the machine, after the tile's sign-off, and are pinned at a count of their
# own: at 8 threads they took about 3 h 40 min of the sixth clean run's
# 6 h; the tile and the top's stages up to global route stay at 8.
TOP_ROUTE_THREADS := 12
OPENROAD    := THREADS=$(THREADS) openroad -no_init -exit
ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               HILLAS_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(THREADS)

RTL         := $(wildcard rtl/*.v rtl/*.vh)
TILE_RTL    := $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('designs/hillas_tile.json'))['files']))") \
               $(wildcard rtl/*.vh)
STAGE_TCL   := flow/scripts/hillas_open.tcl flow/scripts/hillas_sizes.tcl flow/scripts/stage_checks.tcl
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
PYTHON_EXE  ?= python3

# Streams a level's final DEF with the kit's layer map. The technology file
# names its LEFs by absolute path, because KLayout otherwise looks for them
# beside the DEF and drops the vias with only a warning.
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	    --output $(1)/klayout.lyt --reference-dir $(CURDIR)/$(1) --map-files $(PLATFORM)/sg13g2.map \
	    --lef-files $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(3)
	klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def -rd in_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(4)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/6_gds.log | grep -E 'ERROR|WARN' || true
	test -s $(1)/6_final.gds
	$(PYTHON_EXE) scripts/gds_dates.py $(1)/6_final.gds | tee $(1)/logs/6_gds_dates.log
	grep -q '^GDS_DATES PASS' $(1)/logs/6_gds_dates.log || { rm -f $(1)/6_final.gds; exit 1; }
endef

-include model/cases.mk
-include $(wildcard scripts/*.mk)

# ----------------------------------------------------------------------------
# Source stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the content of its sources changes, so a
# stage is redone when its inputs change and not when a new checkout renews
# their dates.
STAMPS      := $(BUILD)/stamps

define source_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call source_stamp,tile_1_2_yosys_v,$(TILE_RTL) flow/hillas_tile/config.mk scripts/netlist_paths.py))
$(eval $(call source_stamp,tile_2_floorplan_odb,flow/scripts/floorplan_tile.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,tile_3_pdn_odb,flow/scripts/pdn_tile.tcl $(STAGE_TCL)))
$(eval $(call source_stamp,tile_3_place_odb,flow/hillas_tile/stage_settings.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/input_diodes.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,tile_4_cts_odb,flow/hillas_tile/stage_settings.tcl flow/scripts/cts_tile.tcl flow/scripts/cts_tile_repair.tcl flow/scripts/clock_nets.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,tile_5_1_grt_odb,flow/hillas_tile/stage_settings.tcl flow/scripts/grt.tcl flow/scripts/input_diodes.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_nets.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,tile_5_2_route_odb,flow/scripts/route.tcl flow/scripts/reroute.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,tile_6_1_repair_odb,flow/hillas_tile/stage_settings.tcl flow/scripts/final.tcl flow/scripts/reroute.tcl flow/scripts/extract.tcl flow/scripts/clock_nets.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,tile_6_final_odb,flow/hillas_tile/stage_settings.tcl flow/scripts/eco_paths.tcl flow/scripts/input_diodes.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,tile_clock_spread,flow/scripts/tile_clock_spread.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,tile_hillas_tile_lef,flow/scripts/views_tile.tcl flow/scripts/view_bounds.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,tile_hillas_tile_fast_lib,flow/scripts/views_tile.tcl flow/scripts/view_bounds.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,tile_hillas_tile_typ_lib,flow/scripts/views_tile.tcl flow/scripts/view_bounds.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc))
$(eval $(call source_stamp,top_1_2_yosys_v,$(RTL) flow/hillas_top/config.mk scripts/netlist_paths.py))
$(eval $(call source_stamp,top_2_floorplan_odb,flow/scripts/floorplan_top.tcl $(STAGE_TCL) constraints/hillas_top.func.sdc))
$(eval $(call source_stamp,top_3_pdn_odb,flow/scripts/pdn_top.tcl $(STAGE_TCL)))
$(eval $(call source_stamp,top_3_place_odb,flow/hillas_top/stage_settings.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/input_diodes.tcl $(STAGE_TCL) constraints/hillas_top.func.sdc))
$(eval $(call source_stamp,top_4_cts_odb,flow/scripts/cts_top.tcl flow/scripts/clock_nets.tcl flow/scripts/rebuffer.tcl $(STAGE_TCL) constraints/hillas_top.func.sdc))
$(eval $(call source_stamp,top_5_1_grt_odb,flow/hillas_top/stage_settings.tcl flow/scripts/grt.tcl flow/scripts/input_diodes.tcl flow/scripts/clock_balance_top.tcl flow/scripts/clock_taps.tcl flow/scripts/clock_nets.tcl $(STAGE_TCL) constraints/hillas_top.func.sdc))
$(eval $(call source_stamp,top_5_2_route_odb,flow/scripts/route.tcl flow/scripts/reroute.tcl $(STAGE_TCL) constraints/hillas_top.func.sdc))
$(eval $(call source_stamp,top_6_1_repair_odb,flow/hillas_top/stage_settings.tcl flow/scripts/final.tcl flow/scripts/reroute.tcl flow/scripts/extract.tcl flow/scripts/clock_nets.tcl $(STAGE_TCL) constraints/hillas_top.func.sdc))
$(eval $(call source_stamp,top_6_final_odb,flow/hillas_top/stage_settings.tcl flow/scripts/eco_gating.tcl flow/scripts/eco_paths.tcl flow/scripts/input_diodes.tcl $(STAGE_TCL) constraints/hillas_top.func.sdc))
$(eval $(call source_stamp,top_6_final_gds,scripts/gds_tile_copy.py scripts/gds_dates.py))
$(eval $(call source_stamp,tile_6_final_gds,scripts/gds_dates.py))

FORCE:

.PHONY: FORCE synth-tile floorplan-tile pdn-tile place-tile cts-tile grt-tile route-tile final-tile gds-tile views-tile \
        synth-top floorplan-top pdn-top place-top cts-top grt-top route-top final-top gds-top \
        tile top signoff signoff-tile signoff-top own-checks handoff release \
        ci ci-flow ci-function ci-function-tile ci-function-top ci-tile ci-top check-floorplan check-floorplan-bad floorplan-report early-tile early-top images

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
synth-tile:     $(TILE)/1_2_yosys.v
floorplan-tile: $(TILE)/2_floorplan.odb
pdn-tile:       $(TILE)/3_pdn.odb
place-tile:     $(TILE)/3_place.odb
cts-tile:       $(TILE)/4_cts.odb
grt-tile:       $(TILE)/5_1_grt.odb
route-tile:     $(TILE)/5_2_route.odb
final-tile:     $(TILE)/6_final.odb
gds-tile:       $(TILE)/6_final.gds
views-tile:     $(TILE)/hillas_tile.lef $(TILE)/hillas_tile_slow.lib $(TILE)/hillas_tile_fast.lib \
                $(TILE)/hillas_tile_typ.lib $(TILE)/clock_spread.txt
tile:           gds-tile views-tile

$(TILE)/1_2_yosys.v: $(STAMPS)/tile_1_2_yosys_v.sha
	mkdir -p $(TILE)/logs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hillas_tile/config.mk RESULTS_DIR=$(CURDIR)/$(TILE) \
	    clean_synth $(CURDIR)/$(TILE)/1_2_yosys.v 2>&1 | tee $(TILE)/logs/1_synth.log > /dev/null
	$(PYTHON_EXE) scripts/netlist_paths.py $(TILE)/1_2_yosys.v $(CURDIR) | tee $(TILE)/logs/1_netlist_paths.log
	grep -q '^NETLIST_PATHS PASS' $(TILE)/logs/1_netlist_paths.log || { rm -f $@; exit 1; }

$(TILE)/2_floorplan.odb: $(TILE)/1_2_yosys.v $(STAMPS)/tile_2_floorplan_odb.sha
	rm -f $@
	$(OPENROAD) flow/scripts/floorplan_tile.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log | grep -E '^(FIGURES|CHECK|Error)' || true
	test -f $@

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb $(STAMPS)/tile_3_pdn_odb.sha
	rm -f $@
	$(OPENROAD) flow/scripts/pdn_tile.tcl 2>&1 | tee $(TILE)/logs/3_pdn.log | grep -E '^(FIGURES|CHECK|Error)' || true
	test -f $@

$(TILE)/3_place.odb: $(TILE)/3_pdn.odb $(STAMPS)/tile_3_place_odb.sha
	rm -f $@
	LEVEL=hillas_tile $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TILE)/logs/3_place.log \
	    | grep -E '^(FIGURES|CHECK|SCAN|worst|Error)' || true
	test -f $@
	LEVEL=hillas_tile STAGE=3_place $(OPENROAD) flow/scripts/report.tcl 2>&1 \
	    | tee $(TILE)/logs/3_place_report.log | grep -E '^(FIGURES|worst|tns|Design)'

$(TILE)/4_cts.odb: $(TILE)/3_place.odb $(STAMPS)/tile_4_cts_odb.sha
	rm -f $@ $(TILE)/4_cts_tree.odb
	$(OPENROAD) flow/scripts/cts_tile.tcl 2>&1 | tee $(TILE)/logs/4_cts_tree.log | grep -E '^(CLOCK|Error)' || true
	test -f $(TILE)/4_cts_tree.odb
	$(OPENROAD) flow/scripts/cts_tile_repair.tcl 2>&1 | tee $(TILE)/logs/4_cts.log | grep -E '^(FIGURES|CLOCK|worst|tns|Error)' || true
	test -f $@

$(TILE)/5_1_grt.odb: $(TILE)/4_cts.odb $(STAMPS)/tile_5_1_grt_odb.sha
	rm -f $@ $(TILE)/4_cts_balanced.odb
	LEVEL=hillas_tile $(OPENROAD) flow/scripts/clock_balance.tcl 2>&1 | tee $(TILE)/logs/5_0_balance.log \
	    | grep -E '^(CLOCK|Error)' || true
	test -f $(TILE)/4_cts_balanced.odb
	LEVEL=hillas_tile $(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(TILE)/logs/5_1_grt.log \
	    | grep -E '^(FIGURES|CLOCK|worst|tns|Error)' || true
	test -f $@

$(TILE)/5_2_route.odb: $(TILE)/5_1_grt.odb $(STAMPS)/tile_5_2_route_odb.sha
	rm -f $@
	LEVEL=hillas_tile $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(TILE)/logs/5_2_route.log \
	    | grep -E '^(Error)|DRT-0199' | tail -2 || true
	test -f $@

# The final stage repairs timing on extracted parasitics and writes the
# repaired database. The routed ECO stage then runs once on that database,
# at a pinned thread count, and writes the final database, DEF, netlist,
# parasitics and the tile's mean clock insertion, to which the top's tree is
# balanced.
$(TILE)/6_1_repair.odb: $(TILE)/5_2_route.odb $(STAMPS)/tile_6_1_repair_odb.sha
	rm -f $@
	LEVEL=hillas_tile $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(TILE)/logs/6_1_repair.log \
	    | grep -E '^(FIGURES|CLOCK|ROUTE|worst|tns|Error)' || true
	test -f $@

$(TILE)/6_final.odb: $(TILE)/6_1_repair.odb $(STAMPS)/tile_6_final_odb.sha
	rm -f $@
	LEVEL=hillas_tile ECO_IN=6_1_repair THREADS=$(ECO_THREADS) openroad -no_init -exit flow/scripts/eco_paths.tcl 2>&1 \
	    | tee $(TILE)/logs/6_eco_paths.log | grep -E '^(FIGURES|ECO|ROUTE|worst|tns|Error)' || true
	grep -q '^FIGURES 6_eco_paths' $(TILE)/logs/6_eco_paths.log
	test -f $@
	# The pass's path changes stand only if its worst setup slack is no
	# lower than the one that it found. In the tile's dense south rows the
	# legalization of its new buffers moved cells up to 82 um, and a pass
	# that found +0.002 ns ended at -0.760 ns. Otherwise the stage runs
	# again from the same database with no path selected (the electrical,
	# antenna and diode parts as before).
	rm -f $(TILE)/logs/6_eco_paths_nopaths.log
	if awk '/^worst slack max/ {n++; if (n == 1) first = $$4; last = $$4} END {exit !(n >= 2 && last < first)}' \
	        $(TILE)/logs/6_eco_paths.log; then \
	    rm -f $@; \
	    LEVEL=hillas_tile ECO_IN=6_1_repair ECO_SETUP_MARGIN=-1 THREADS=$(ECO_THREADS) openroad -no_init -exit \
	        flow/scripts/eco_paths.tcl 2>&1 | tee $(TILE)/logs/6_eco_paths_nopaths.log \
	        | grep -E '^(FIGURES|ECO|ROUTE|worst|tns|Error)' || true; \
	    grep -q '^FIGURES 6_eco_paths' $(TILE)/logs/6_eco_paths_nopaths.log; \
	fi
	test -f $@
$(TILE)/6_final.def $(TILE)/6_final.spef $(TILE)/clock_insertion.txt: $(TILE)/6_final.odb
	@test -f $@

# The tile's earliest, mean and latest flop arrival, which the top's tree
# reads to judge the block's skew
$(TILE)/clock_spread.txt: $(TILE)/6_final.odb $(TILE)/6_final.spef $(STAMPS)/tile_clock_spread.sha
	$(OPENROAD) flow/scripts/tile_clock_spread.tcl 2>&1 | tee $(TILE)/logs/clock_spread.log | grep -E '^(CLOCK|Error)'
	test -s $@

$(TILE)/6_final.gds: $(TILE)/6_final.def $(STAMPS)/tile_6_final_gds.sha
	$(call stream_gds,$(TILE),hillas_tile,,)

$(TILE)/hillas_tile.lef: $(TILE)/6_final.odb $(TILE)/6_final.spef $(STAMPS)/tile_hillas_tile_lef.sha
	CORNER=slow $(OPENROAD) flow/scripts/views_tile.tcl 2>&1 | tee $(TILE)/logs/views_slow.log | grep -E '^(VIEW|Error)'
$(TILE)/hillas_tile_slow.lib: $(TILE)/hillas_tile.lef
$(TILE)/hillas_tile_fast.lib: $(TILE)/6_final.odb $(TILE)/6_final.spef $(STAMPS)/tile_hillas_tile_fast_lib.sha
	CORNER=fast $(OPENROAD) flow/scripts/views_tile.tcl 2>&1 | tee $(TILE)/logs/views_fast.log | grep -E '^(VIEW|Error)'
$(TILE)/hillas_tile_typ.lib: $(TILE)/6_final.odb $(TILE)/6_final.spef $(STAMPS)/tile_hillas_tile_typ_lib.sha
	CORNER=typ $(OPENROAD) flow/scripts/views_tile.tcl 2>&1 | tee $(TILE)/logs/views_typ.log | grep -E '^(VIEW|Error)'

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
synth-top:     $(TOP)/1_2_yosys.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top:       $(TOP)/3_pdn.odb
place-top:     $(TOP)/3_place.odb
cts-top:       $(TOP)/4_cts.odb
grt-top:       $(TOP)/5_1_grt.odb
route-top:     $(TOP)/5_2_route.odb
final-top:     $(TOP)/6_final.odb
gds-top:       $(TOP)/6_final.gds
top:           gds-top

$(TOP)/1_2_yosys.v: $(STAMPS)/top_1_2_yosys_v.sha
	mkdir -p $(TOP)/logs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hillas_top/config.mk RESULTS_DIR=$(CURDIR)/$(TOP) \
	    clean_synth $(CURDIR)/$(TOP)/1_2_yosys.v 2>&1 | tee $(TOP)/logs/1_synth.log > /dev/null
	$(PYTHON_EXE) scripts/netlist_paths.py $(TOP)/1_2_yosys.v $(CURDIR) | tee $(TOP)/logs/1_netlist_paths.log
	grep -q '^NETLIST_PATHS PASS' $(TOP)/logs/1_netlist_paths.log || { rm -f $@; exit 1; }

$(TOP)/2_floorplan.odb: $(TOP)/1_2_yosys.v $(TILE)/hillas_tile.lef $(TILE)/hillas_tile_slow.lib $(TILE)/hillas_tile_fast.lib $(STAMPS)/top_2_floorplan_odb.sha
	rm -f $@
	$(OPENROAD) flow/scripts/floorplan_top.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log | grep -E '^(FIGURES|CHECK|Error)' || true
	test -f $@

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(STAMPS)/top_3_pdn_odb.sha
	rm -f $@
	$(OPENROAD) flow/scripts/pdn_top.tcl 2>&1 | tee $(TOP)/logs/3_pdn.log | grep -E '^(FIGURES|CHECK|Error)' || true
	test -f $@

$(TOP)/3_place.odb: $(TOP)/3_pdn.odb $(STAMPS)/top_3_place_odb.sha
	rm -f $@
	LEVEL=hillas_top $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log \
	    | grep -E '^(FIGURES|CHECK|SCAN|worst|Error)' || true
	test -f $@
	LEVEL=hillas_top STAGE=3_place $(OPENROAD) flow/scripts/report.tcl 2>&1 \
	    | tee $(TOP)/logs/3_place_report.log | grep -E '^(FIGURES|worst|tns|Design)'

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TILE)/clock_spread.txt $(TILE)/hillas_tile_slow.lib $(TILE)/hillas_tile_fast.lib $(STAMPS)/top_4_cts_odb.sha
	rm -f $@
	$(OPENROAD) flow/scripts/cts_top.tcl 2>&1 | tee $(TOP)/logs/4_cts.log \
	    | grep -E '^(FIGURES|CLOCK|TRUNK|BALANCE|worst|tns|Error)' || true
	test -f $@

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(TILE)/clock_spread.txt $(STAMPS)/top_5_1_grt_odb.sha
	rm -f $@ $(TOP)/4_cts_balanced.odb
	$(OPENROAD) flow/scripts/clock_balance_top.tcl 2>&1 | tee $(TOP)/logs/5_0_balance.log \
	    | grep -E '^(CLOCK|Error)' || true
	test -f $(TOP)/4_cts_balanced.odb
	LEVEL=hillas_top $(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(TOP)/logs/5_1_grt.log \
	    | grep -E '^(FIGURES|CLOCK|worst|tns|Error)' || true
	test -f $@

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb $(STAMPS)/top_5_2_route_odb.sha
	rm -f $@
	LEVEL=hillas_top THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -exit flow/scripts/route.tcl 2>&1 | tee $(TOP)/logs/5_2_route.log \
	    | grep -E '^(Error)|DRT-0199' | tail -2 || true
	test -f $@

# The routed ECO stage at the top: gate enables and last misses, then paths,
# electrical misses and antennas, each once, from the repaired database.
$(TOP)/6_1_repair.odb: $(TOP)/5_2_route.odb $(STAMPS)/top_6_1_repair_odb.sha
	rm -f $@
	LEVEL=hillas_top THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -exit flow/scripts/final.tcl 2>&1 | tee $(TOP)/logs/6_1_repair.log \
	    | grep -E '^(FIGURES|CLOCK|ROUTE|worst|tns|Error)' || true
	test -f $@

$(TOP)/6_final.odb: $(TOP)/6_1_repair.odb $(STAMPS)/top_6_final_odb.sha
	rm -f $@ $(TOP)/6_2_gating.odb
	LEVEL=hillas_top ECO_IN=6_1_repair ECO_OUT=6_2_gating THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -exit \
	    flow/scripts/eco_gating.tcl 2>&1 | tee $(TOP)/logs/6_eco.log | grep -E '^(FIGURES|ECO|ROUTE|worst|tns|Error)' || true
	grep -q '^FIGURES 6_eco' $(TOP)/logs/6_eco.log
	test -f $(TOP)/6_2_gating.odb
	LEVEL=hillas_top ECO_IN=6_2_gating THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -exit flow/scripts/eco_paths.tcl 2>&1 \
	    | tee $(TOP)/logs/6_eco_paths.log | grep -E '^(FIGURES|ECO|ROUTE|worst|tns|Error)' || true
	grep -q '^FIGURES 6_eco_paths' $(TOP)/logs/6_eco_paths.log
	test -f $@
	# A second pass of the same stage, from its own result, runs only when
	# the first leaves a setup miss or a slew or capacitance violation on
	# the extracted routes.
	rm -f $(TOP)/logs/6_eco_paths2.log
	if awk '/^worst slack max/ {slack = $$4} /^ROUTE (slew|capacitance) violations/ {count[$$2] = $$4} \
	        END {exit !(slack < 0 || count["slew"] > 0 || count["capacitance"] > 0)}' $(TOP)/logs/6_eco_paths.log; then \
	    LEVEL=hillas_top ECO_IN=6_final THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -exit flow/scripts/eco_paths.tcl 2>&1 \
	        | tee $(TOP)/logs/6_eco_paths2.log | grep -E '^(FIGURES|ECO|ROUTE|worst|tns|Error)' || true; \
	    grep -q '^FIGURES 6_eco_paths' $(TOP)/logs/6_eco_paths2.log; \
	fi
	test -f $@
$(TOP)/6_final.def: $(TOP)/6_final.odb
	@test -f $@

# The tile is read through a copy whose own cells carry the prefix
# hillas_tile_ and whose standard cells are empty, because the stream adds
# the shapes of cells of the same name together: the top's router vias got
# the tile's larger Metal5 enclosure of a via of the same name.
$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE)/6_final.gds $(STAMPS)/top_6_final_gds.sha
	$(PYTHON_EXE) scripts/gds_tile_copy.py $(TILE)/6_final.gds $(TOP)/hillas_tile_merge.gds | tee $(TOP)/logs/6_gds_tile.log
	grep -q '^GDS_TILE_COPY PASS' $(TOP)/logs/6_gds_tile.log
	$(call stream_gds,$(TOP),hillas_top,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(CURDIR)/$(TILE)/hillas_tile.lef,$(SRAM_GDS) $(TOP)/hillas_tile_merge.gds)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The tile is signed off whole before the top, which reads the tile's run
# from its own folder.
# SIGNOFF_FLAGS=--record adds each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-tile: tile
	signoff run signoff/hillas_tile.toml --out build/flow/signoff_tile $(SIGNOFF_FLAGS)

signoff-top: top
	signoff run signoff/hillas_top.toml $(SIGNOFF_FLAGS)

# Every level and check runs even after a failure, and the target fails at
# the end if any of them failed.
OWN_CHECKS := check-floorplan check-floorplan-bad fourstate fourstate-bad chain-latency chain-latency-bad \
              tm2-spacing tm2-spacing-bad ir-sum ir-sum-bad flat-timing flat-timing-bad \
              clock-latency clock-latency-bad scan-flush scan-flush-bad power-sources power-sources-bad \
              antenna-strict antenna-strict-bad

own-checks: $(OWN_CHECKS)

# The tile's views and GDS are written side by side once its final database
# is built. The tile's sign-off runs beside the top's build, and the top's sign-off
# beside the project's own checks. The IR sum and the hand-off manifest read
# both sign-off reports, so they run once the top's sign-off has ended. Each
# part's wall time goes to build/flow/signoff_times.txt.
SIGNOFF_TIMES := $(BUILD)/signoff_times.txt

define timed
	start=$$(date +%s); status=0; $(2) || status=1; \
	echo "$(1) $$(( $$(date +%s) - start )) s status $$status $$(date -u +%FT%TZ)" >> $(SIGNOFF_TIMES); \
	exit $$status
endef

signoff:
	mkdir -p $(BUILD) && echo "signoff start $$(date -u +%FT%TZ) commit $$(git rev-parse HEAD)" >> $(SIGNOFF_TIMES)
	status=0; \
	( $(call timed,tile,$(MAKE) -j 3 tile) ) || status=1; \
	( $(call timed,tile-signoff+top,$(MAKE) -k -j 2 signoff-tile top) ) || status=1; \
	( $(call timed,top-signoff+checks,$(MAKE) -k -j 3 signoff-top $(filter-out ir-sum,$(OWN_CHECKS)) floorplan-report) ) || status=1; \
	( $(call timed,ir-sum+handoff,$(MAKE) -k -j 2 ir-sum handoff) ) || status=1; \
	echo "signoff end $$(date -u +%FT%TZ) status $$status" >> $(SIGNOFF_TIMES); \
	exit $$status

# The release bars at both levels, on the layouts that signoff built
release:
	signoff run signoff/hillas_tile.toml --release --out build/flow/signoff_tile_release
	signoff run signoff/hillas_top.toml --release --out build/flow/signoff_top_release

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The floorplan check holds each placed level to the floorplan and scan
# targets; check-floorplan-bad shows that it fails on a broken layout.
check-floorplan: $(TILE)/3_place.odb
	LEVEL=hillas_tile INPUT=$(TILE)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	if [ -f $(TOP)/3_place.odb ]; then \
	    LEVEL=hillas_top INPUT=$(TOP)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl; fi

# Utilization after the clock tree and after routing, reported beside the
# placed figure that check-floorplan judges
floorplan-report:
	rm -f $(BUILD)/floorplan_report.txt
	for level in hillas_tile hillas_top; do \
	    for stage in 3_place 4_cts 6_final; do \
	        test -f $(BUILD)/$$level/$$stage.odb || { echo "missing $(BUILD)/$$level/$$stage.odb"; exit 1; }; \
	        LEVEL=$$level INPUT=$(BUILD)/$$level/$$stage.odb $(OPENROAD) scripts/check_floorplan.tcl \
	            > $(BUILD)/floorplan_$${level}_$$stage.log 2>&1 || true; \
	        line=$$(grep -E '^(PASS|FAIL) utilization' $(BUILD)/floorplan_$${level}_$$stage.log) \
	            || { echo "no utilization line for $$level $$stage"; exit 1; }; \
	        echo "$$level $$stage $$line" | tee -a $(BUILD)/floorplan_report.txt; \
	    done; \
	done

check-floorplan-bad:
	! LEVEL=hillas_tile INPUT=tests/cases/floorplan/hillas_tile_bad.def $(OPENROAD) \
	    scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan_bad.log
	grep -q 'FLOORPLAN FAIL' $(BUILD)/check_floorplan_bad.log

early-tile: $(TILE)/3_place.odb
	signoff run signoff/hillas_tile.toml --early $(TILE)/3_place.odb

early-top: $(TOP)/1_2_yosys.v
	signoff run signoff/hillas_top.toml --early $(if $(wildcard $(TOP)/3_place.odb),$(TOP)/3_place.odb,$(TOP)/1_2_yosys.v)

# CI: the function checks and mutants of both levels run beside the tile's flow
# through placement and the top's synthesis, each at a pinned thread count.
# The top is not placed in CI, so its early sign-off reads the synthesized
# netlist; the tile's views are not built there, and the early run then
# leaves the tile's own paths out.
CI_THREADS  := 4

ci-flow: place-tile check-floorplan check-floorplan-bad

ci:
	$(MAKE) -j 3 ci-function ci-tile ci-top THREADS=$(CI_THREADS)

# Both levels' function checks, mutants included, run side by side.
ci-function:
	status=0; \
	$(MAKE) -k -j 2 ci-function-tile ci-function-top || status=1; \
	$(MAKE) -k fourstate fourstate-bad chain-latency chain-latency-bad tm2-spacing-bad ir-sum-bad repro-bad area-report-bad antenna-strict-bad \
	    shared-files shared-files-bad || status=1; \
	exit $$status

ci-function-tile:
	signoff run signoff/hillas_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff/ci_tile

ci-function-top:
	signoff run signoff/hillas_top.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff/ci_top

ci-tile: ci-flow
	$(MAKE) early-tile

ci-top: $(TOP)/1_2_yosys.v
	$(MAKE) early-top

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The viewer's pictures are reduced to 32 colours to stay small.
images:
	mkdir -p runs
	for level in hillas_tile hillas_top; do \
	    for stage in 3_place:place 6_final:route; do \
	        if [ -f $(BUILD)/$$level/$${stage%%:*}.odb ]; then \
	            LEVEL=$$level STAGE=$${stage%%:*} QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/image.tcl; \
	            convert runs/$${level}_$${stage##*:}.png -colors 32 PNG8:runs/$${level}_$${stage##*:}.png; \
	        fi; \
	    done; \
	done

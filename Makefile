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
OPENROAD    := THREADS=$(THREADS) openroad -no_init -exit
ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               HILLAS_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(BUILD)/orfs

RTL         := $(wildcard rtl/*.v rtl/*.vh)
STAGE_TCL   := flow/scripts/hillas_open.tcl flow/scripts/hillas_sizes.tcl flow/scripts/stage_checks.tcl

-include model/cases.mk

.PHONY: synth-tile floorplan-tile pdn-tile place-tile views-tile \
        synth-top floorplan-top pdn-top place-top \
        ci ci-flow check-floorplan check-floorplan-bad early-tile early-top images

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
synth-tile:     $(TILE)/1_2_yosys.v
floorplan-tile: $(TILE)/2_floorplan.odb
pdn-tile:       $(TILE)/3_pdn.odb
place-tile:     $(TILE)/3_place.odb
views-tile:     $(TILE)/hillas_tile.lef $(TILE)/hillas_tile_slow.lib $(TILE)/hillas_tile_fast.lib \
                $(TILE)/hillas_tile_typ.lib

$(TILE)/1_2_yosys.v: $(RTL) constraints/hillas_tile.func.sdc flow/hillas_tile/config.mk
	mkdir -p $(TILE)/logs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hillas_tile/config.mk RESULTS_DIR=$(CURDIR)/$(TILE) \
	    clean_synth $(CURDIR)/$(TILE)/1_2_yosys.v 2>&1 | tee $(TILE)/logs/1_synth.log > /dev/null

$(TILE)/2_floorplan.odb: $(TILE)/1_2_yosys.v flow/scripts/floorplan_tile.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc
	rm -f $@
	$(OPENROAD) flow/scripts/floorplan_tile.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log | grep -E '^(FIGURES|CHECK|Error)' || true
	test -f $@

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb flow/scripts/pdn_tile.tcl $(STAGE_TCL)
	rm -f $@
	$(OPENROAD) flow/scripts/pdn_tile.tcl 2>&1 | tee $(TILE)/logs/3_pdn.log | grep -E '^(FIGURES|CHECK|Error)' || true
	test -f $@

$(TILE)/3_place.odb: $(TILE)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(STAGE_TCL) constraints/hillas_tile.func.sdc
	rm -f $@
	LEVEL=hillas_tile $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TILE)/logs/3_place.log \
	    | grep -E '^(FIGURES|CHECK|SCAN|worst|Error)' || true
	test -f $@
	LEVEL=hillas_tile STAGE=3_place $(OPENROAD) flow/scripts/report.tcl 2>&1 \
	    | tee $(TILE)/logs/3_place_report.log | grep -E '^(FIGURES|worst|tns|Design)'

$(TILE)/hillas_tile.lef: $(TILE)/3_place.odb flow/scripts/views_tile.tcl
	CORNER=slow $(OPENROAD) flow/scripts/views_tile.tcl 2>&1 | tee $(TILE)/logs/views_slow.log | grep -E '^(VIEW|Error)'
$(TILE)/hillas_tile_slow.lib: $(TILE)/hillas_tile.lef
$(TILE)/hillas_tile_fast.lib: $(TILE)/3_place.odb flow/scripts/views_tile.tcl
	CORNER=fast $(OPENROAD) flow/scripts/views_tile.tcl 2>&1 | tee $(TILE)/logs/views_fast.log | grep -E '^(VIEW|Error)'
$(TILE)/hillas_tile_typ.lib: $(TILE)/3_place.odb flow/scripts/views_tile.tcl
	CORNER=typ $(OPENROAD) flow/scripts/views_tile.tcl 2>&1 | tee $(TILE)/logs/views_typ.log | grep -E '^(VIEW|Error)'

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
synth-top:     $(TOP)/1_2_yosys.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top:       $(TOP)/3_pdn.odb
place-top:     $(TOP)/3_place.odb

$(TOP)/1_2_yosys.v: $(RTL) constraints/hillas_top.func.sdc flow/hillas_top/config.mk
	mkdir -p $(TOP)/logs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hillas_top/config.mk RESULTS_DIR=$(CURDIR)/$(TOP) \
	    clean_synth $(CURDIR)/$(TOP)/1_2_yosys.v 2>&1 | tee $(TOP)/logs/1_synth.log > /dev/null

$(TOP)/2_floorplan.odb: $(TOP)/1_2_yosys.v flow/scripts/floorplan_top.tcl $(STAGE_TCL) constraints/hillas_top.func.sdc \
                        $(TILE)/hillas_tile.lef $(TILE)/hillas_tile_slow.lib $(TILE)/hillas_tile_fast.lib
	rm -f $@
	$(OPENROAD) flow/scripts/floorplan_top.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log | grep -E '^(FIGURES|CHECK|Error)' || true
	test -f $@

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/scripts/pdn_top.tcl $(STAGE_TCL)
	rm -f $@
	$(OPENROAD) flow/scripts/pdn_top.tcl 2>&1 | tee $(TOP)/logs/3_pdn.log | grep -E '^(FIGURES|CHECK|Error)' || true
	test -f $@

$(TOP)/3_place.odb: $(TOP)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(STAGE_TCL) constraints/hillas_top.func.sdc
	rm -f $@
	LEVEL=hillas_top $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log \
	    | grep -E '^(FIGURES|CHECK|SCAN|worst|Error)' || true
	test -f $@
	LEVEL=hillas_top STAGE=3_place $(OPENROAD) flow/scripts/report.tcl 2>&1 \
	    | tee $(TOP)/logs/3_place_report.log | grep -E '^(FIGURES|worst|tns|Design)'

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The floorplan check holds each placed level to the floorplan and scan
# targets; check-floorplan-bad shows that it fails on a broken layout.
check-floorplan: $(TILE)/3_place.odb
	LEVEL=hillas_tile INPUT=$(TILE)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	if [ -f $(TOP)/3_place.odb ]; then \
	    LEVEL=hillas_top INPUT=$(TOP)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl; fi

check-floorplan-bad:
	! LEVEL=hillas_tile INPUT=tests/cases/floorplan/hillas_tile_bad.def $(OPENROAD) \
	    scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan_bad.log
	grep -q 'FLOORPLAN FAIL' $(BUILD)/check_floorplan_bad.log

early-tile: $(TILE)/3_place.odb
	signoff run signoff/hillas_tile.toml --early $(TILE)/3_place.odb

early-top: $(TOP)/1_2_yosys.v views-tile
	signoff run signoff/hillas_top.toml --early $(if $(wildcard $(TOP)/3_place.odb),$(TOP)/3_place.odb,$(TOP)/1_2_yosys.v)

# CI: the tile through placement with the flow's own checks, then the
# floorplan targets. The top is not placed in CI, so its early sign-off
# reads the synthesized netlist.
ci-flow: place-tile check-floorplan check-floorplan-bad

ci:
	signoff run signoff/hillas_tile.toml --only lock,design,bench
	signoff run signoff/hillas_top.toml --only lock,design,bench
	$(MAKE) ci-flow
	$(MAKE) early-tile
	$(MAKE) early-top

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The viewer's pictures are reduced to 32 colours to stay small.
images:
	mkdir -p runs
	for level in hillas_tile hillas_top; do \
	    if [ -f $(BUILD)/$$level/3_place.odb ]; then \
	        LEVEL=$$level STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/image.tcl; \
	        convert runs/$${level}_place.png -colors 32 PNG8:runs/$${level}_place.png; \
	    fi; \
	done

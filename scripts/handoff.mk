# ============================================================================
# handoff.mk
# Hand-off views of both levels and their read-back check
# ============================================================================

HANDOFF_FLOW    ?= $(or $(BUILD),build/flow)
HANDOFF_DIR     ?= $(HANDOFF_FLOW)/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_JOBS    ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_PYTHON  := $(or $(PYTHON_EXE),python3)
HANDOFF_TILE    := $(HANDOFF_FLOW)/hillas_tile
HANDOFF_TOP     := $(HANDOFF_FLOW)/hillas_top
HANDOFF_REPORTS := build/flow/signoff_tile/report.json build/signoff/hillas_top/report.json

# The hand-off SPEF is the flow's with its *DATE line cleared, so that two
# extractions of one layout give the same file; the GDS dates are cleared by
# the stream (scripts/gds_dates.py).
# The copy fails unless exactly the one *DATE line differs from the flow's.
spef_copy = sed -e '1,10s/^\*DATE ".*"$$/*DATE ""/' $(1) > $(2); \
	test $$(cmp -l $(1) $(2) 2>/dev/null | wc -l) -gt 0 -a "$$(diff $(1) $(2) | grep -c '^[<>]')" = 2 \
	    || { echo "HANDOFF FAIL $(2): not $(1) with its one *DATE line cleared"; false; }

# Sign-off extracts the slow corner with 12 % more wire capacitance and the
# fast corner with 12 % less; the flow's corner files must be exactly that
# scaling of its nominal extraction.
HANDOFF_SCALE   := slow=1.12 typ=1.0 fast=0.88

.PHONY: handoff handoff-views handoff-check handoff-check-bad handoff-doc

# The layouts are read as the flow left them and never rebuilt from here.
# The check is shown failing on broken copies after every hand-off.
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-check-bad

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
handoff-views:
	mkdir -p $(HANDOFF_WORK)/logs
	for level in hillas_tile hillas_top; do \
	    folder=$(HANDOFF_FLOW)/$$level; \
	    views="6_final.gds 6_final.v 6_final.spef $(foreach corner,$(HANDOFF_CORNERS),6_final_$(corner).spef)"; \
	    if [ $$level = hillas_tile ]; then \
	        views="$$views hillas_tile.lef $(foreach corner,$(HANDOFF_CORNERS),hillas_tile_$(corner).lib)"; fi; \
	    test -f $$folder/6_final.odb || { echo "HANDOFF FAIL missing $$folder/6_final.odb"; exit 1; }; \
	    for view in $$views; do \
	        test -f $$folder/$$view || { echo "HANDOFF FAIL missing $$folder/$$view"; exit 1; }; \
	        if [ $$folder/$$view -ot $$folder/6_final.odb ]; then \
	            echo "HANDOFF FAIL $$folder/$$view is older than $$folder/6_final.odb"; exit 1; fi; \
	    done; \
	    for entry in $(HANDOFF_SCALE); do \
	        corner=$${entry%%=*}; scale=$${entry##*=}; \
	        sed -e "s/^\*C_UNIT 1 PF/*C_UNIT $$scale PF/" $$folder/6_final.spef | cmp -s - $$folder/6_final_$$corner.spef \
	            || { echo "HANDOFF FAIL $$folder/6_final_$$corner.spef is not 6_final.spef at C_UNIT $$scale PF"; exit 1; }; \
	    done; \
	    echo "HANDOFF $$level views present, newer than the database, corner parasitics scaled $(HANDOFF_SCALE)"; \
	done
	test ! $(HANDOFF_TOP)/6_final.gds -ot $(HANDOFF_TILE)/6_final.gds \
	    || { echo "HANDOFF FAIL the top GDS is older than the tile GDS that it contains"; exit 1; }

# The top's stream reads the tile through scripts/gds_tile_copy.py, so the
# top is checked against the same copy with its standard cells kept, which
# the script compares with the tile's GDS cell for cell.
	$(HANDOFF_PYTHON) scripts/gds_tile_copy.py $(HANDOFF_TILE)/6_final.gds $(HANDOFF_WORK)/hillas_tile_reference.gds \
	    --keep-standard-cells | tee $(HANDOFF_WORK)/logs/gds_tile.log
	grep -q '^GDS_TILE_COPY PASS' $(HANDOFF_WORK)/logs/gds_tile.log
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_TOP)/6_final.gds --tile $(HANDOFF_WORK)/hillas_tile_reference.gds \
	    | tee $(HANDOFF_WORK)/logs/gds.log
	grep -q '^HANDOFF_GDS PASS' $(HANDOFF_WORK)/logs/gds.log

	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/hillas_tile $(HANDOFF_DIR)/hillas_top
	for level in hillas_tile hillas_top; do \
	    cp $(HANDOFF_FLOW)/$$level/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	    cp $(HANDOFF_FLOW)/$$level/6_final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	    for corner in $(HANDOFF_CORNERS); do \
	        $(call spef_copy,$(HANDOFF_FLOW)/$$level/6_final_$$corner.spef,$(HANDOFF_DIR)/$$level/$${level}_$$corner.spef) || exit 1; \
	    done; \
	done
	cp $(HANDOFF_TILE)/hillas_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/hillas_tile_$(corner).lib) \
	    $(HANDOFF_DIR)/hillas_tile/

# One OpenROAD session a line, one thread each
	rm -f $(HANDOFF_WORK)/logs/*_views.log $(HANDOFF_WORK)/logs/*_sdc_*.log
	{ for level in hillas_tile hillas_top; do \
	      echo "views $$level"; \
	      for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do echo "sdc $$level $$mode $$corner"; done; done; \
	  done; } | xargs -P $(HANDOFF_JOBS) -L 1 sh -c ' \
	    if [ $$0 = views ]; then \
	        log=$(HANDOFF_WORK)/logs/$${1}_views.log; \
	        FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_LEVEL=$$1 HANDOFF_OUT=$(HANDOFF_DIR)/$$1 THREADS=1 \
	            openroad -no_init -no_splash -exit scripts/handoff_views.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	        grep "^HANDOFF_VIEWS" $$log; \
	    else \
	        log=$(HANDOFF_WORK)/logs/$${1}_sdc_$${2}_$$3.log; \
	        FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_LEVEL=$$1 HANDOFF_MODE=$$2 HANDOFF_CORNER=$$3 THREADS=1 \
	            HANDOFF_OUT=$(HANDOFF_DIR)/$$1/$${1}_$${2}_$$3.sdc \
	            openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	        grep "^HANDOFF_SDC" $$log; \
	    fi'

# No view may name the checkout it was built in (scripts/netlist_paths.py
# takes the path out of the synthesized netlists)
	$(HANDOFF_PYTHON) scripts/handoff_paths.py $(CURDIR) $(HANDOFF_DIR)/hillas_tile $(HANDOFF_DIR)/hillas_top

# Manifests
	for level in hillas_tile hillas_top; do \
	    $(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)/$$level --level $$level --flow $(HANDOFF_FLOW) \
	        --stamps $(HANDOFF_FLOW)/stamps $(foreach report,$(HANDOFF_REPORTS),--signoff $(report)) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------
# Each level's hand-off set alone in a fresh OpenSTA session, in both modes
# at the slow and fast corners. A session that does not end on its last
# line fails.
HANDOFF_CHECKS := $(foreach level,hillas_tile hillas_top,$(foreach mode,$(HANDOFF_MODES),$(level):$(mode):slow $(level):$(mode):fast))

handoff-check:
	rm -rf $(HANDOFF_WORK)/check
	mkdir -p $(HANDOFF_WORK)/check
	printf '%s\n' $(HANDOFF_CHECKS) | tr ':' ' ' | xargs -P $(HANDOFF_JOBS) -L 1 sh -c ' \
	    log=$(HANDOFF_WORK)/check/$${0}_$${1}_$$2.log; \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=$$0 HANDOFF_MODE=$$1 HANDOFF_CORNER=$$2 THREADS=1 \
	        sta -no_init -no_splash -exit scripts/handoff_check.tcl > $$log 2>&1; status=$$?; \
	    grep "^HANDOFF_CHECK" $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^HANDOFF_CHECK .* read$$" $$log; then tail -n 5 $$log; exit 1; fi'
	cat $(HANDOFF_WORK)/check/*.log | grep -E '^HANDOFF_CHECK .* ((setup|hold) +[-+][0-9.]+ ns at |endpoints below zero)' \
	    > $(HANDOFF_WORK)/check/summary.txt
	echo "HANDOFF_CHECK PASS"

# The top's set with a renamed reference pin in its SDC, with one net left
# out of its parasitics and without its netlist, the top's GDS with the tile
# reduced to its outline, a tile whose east pin misses its west partner, a
# SPEF without a *DATE line to clear, and views that name the checkout
# plainly and escaped; each must fail for that reason.
handoff-check-bad:
	rm -rf $(HANDOFF_WORK)/bad
	mkdir -p $(HANDOFF_WORK)/bad
	tests/cases/handoff/bad_inputs.sh $(HANDOFF_DIR) $(HANDOFF_WORK)/bad
	! HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_WORK)/bad/hillas_top_func_slow_bad.sdc \
	    sta -no_init -no_splash -exit scripts/handoff_check.tcl > $(HANDOFF_WORK)/bad/sdc.log 2>&1
	grep -q '^HANDOFF_CHECK FAIL hillas_top func slow: .*no_such_register' $(HANDOFF_WORK)/bad/sdc.log
	! HANDOFF_DIR=$(HANDOFF_WORK)/bad/spef sta -no_init -no_splash -exit scripts/handoff_check.tcl \
	    > $(HANDOFF_WORK)/bad/spef.log 2>&1
	grep -q '^HANDOFF_CHECK FAIL hillas_top func slow: 1 nets without parasitics' $(HANDOFF_WORK)/bad/spef.log
	! HANDOFF_DIR=$(HANDOFF_WORK)/bad/missing sta -no_init -no_splash -exit scripts/handoff_check.tcl \
	    > $(HANDOFF_WORK)/bad/missing.log 2>&1
	grep -q '^HANDOFF_CHECK FAIL missing .*/hillas_top.v' $(HANDOFF_WORK)/bad/missing.log
	$(HANDOFF_PYTHON) scripts/gds_tile_copy.py $(HANDOFF_DIR)/hillas_tile/hillas_tile.gds \
	    $(HANDOFF_WORK)/bad/hillas_tile_reference.gds --keep-standard-cells > $(HANDOFF_WORK)/bad/gds_tile.log
	$(HANDOFF_PYTHON) tests/cases/handoff/abstract_tile.py $(HANDOFF_DIR)/hillas_top/hillas_top.gds \
	    $(HANDOFF_WORK)/bad/abstract_top.gds
	! $(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_WORK)/bad/abstract_top.gds \
	    --tile $(HANDOFF_WORK)/bad/hillas_tile_reference.gds > $(HANDOFF_WORK)/bad/gds.log
	grep -q '^HANDOFF_GDS FAIL: cell hillas_tile of hillas_tile differs' $(HANDOFF_WORK)/bad/gds.log
	rm -f $(HANDOFF_WORK)/bad/abstract_top.gds
	$(HANDOFF_PYTHON) tests/cases/gds_merge/doubled_cells.py $(HANDOFF_DIR)/hillas_top/hillas_top.gds \
	    $(HANDOFF_WORK)/bad/doubled_top.gds
	! $(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_WORK)/bad/doubled_top.gds \
	    --tile $(HANDOFF_WORK)/bad/hillas_tile_reference.gds > $(HANDOFF_WORK)/bad/merged.log
	grep -q '^HANDOFF_GDS FAIL: macro cells merged by name' $(HANDOFF_WORK)/bad/merged.log
	rm -f $(HANDOFF_WORK)/bad/doubled_top.gds
	$(HANDOFF_PYTHON) tests/cases/gds_merge/bad_tiles.py $(HANDOFF_DIR)/hillas_tile/hillas_tile.gds $(HANDOFF_WORK)/bad/tiles
	! $(HANDOFF_PYTHON) scripts/gds_tile_copy.py $(HANDOFF_WORK)/bad/tiles/standard_changed.gds \
	    $(HANDOFF_WORK)/bad/tiles/copy.gds > $(HANDOFF_WORK)/bad/tile_standard.log
	grep -q '^GDS_TILE_COPY FAIL: standard cell .* differs' $(HANDOFF_WORK)/bad/tile_standard.log
	! $(HANDOFF_PYTHON) scripts/gds_tile_copy.py $(HANDOFF_WORK)/bad/tiles/name_taken.gds \
	    $(HANDOFF_WORK)/bad/tiles/copy.gds > $(HANDOFF_WORK)/bad/tile_name.log
	grep -q '^GDS_TILE_COPY FAIL: renamed cells would collide' $(HANDOFF_WORK)/bad/tile_name.log
	rm -rf $(HANDOFF_WORK)/bad/tiles
	! PIN_LEVEL=hillas_tile PIN_INPUT=tests/cases/handoff/hillas_tile_pins_bad.def PIN_OUT=$(HANDOFF_WORK)/bad/pins.rst \
	    THREADS=1 openroad -no_init -no_splash -exit scripts/pin_table.tcl > $(HANDOFF_WORK)/bad/pins.log 2>&1
	grep -q '^PIN_TABLE FAIL west pin west_in_core .* differ' $(HANDOFF_WORK)/bad/pins.log
	grep -v '^\*DATE' $(HANDOFF_DIR)/hillas_tile/hillas_tile_typ.spef > $(HANDOFF_WORK)/bad/undated.spef
	! { $(call spef_copy,$(HANDOFF_WORK)/bad/undated.spef,$(HANDOFF_WORK)/bad/undated_copy.spef); } > $(HANDOFF_WORK)/bad/spef_date.log
	grep -q '^HANDOFF FAIL .*undated_copy.spef: not .* with its one \*DATE line cleared' $(HANDOFF_WORK)/bad/spef_date.log
	rm -f $(HANDOFF_WORK)/bad/undated.spef $(HANDOFF_WORK)/bad/undated_copy.spef
	mkdir -p $(HANDOFF_WORK)/bad/paths
	head -n 20 $(HANDOFF_DIR)/hillas_top/hillas_top.v > $(HANDOFF_WORK)/bad/paths/plain.v
	echo '// $(CURDIR)/rtl/hillas_collector_stage.v' >> $(HANDOFF_WORK)/bad/paths/plain.v
	echo '*1 u_collector_0/own_step$$func$$$(subst /,\/,$(CURDIR))\/rtl\/hillas_collector_stage.v:156' \
	    > $(HANDOFF_WORK)/bad/paths/escaped.spef
	! $(HANDOFF_PYTHON) scripts/handoff_paths.py $(CURDIR) $(HANDOFF_WORK)/bad/paths > $(HANDOFF_WORK)/bad/paths.log
	grep -q '^HANDOFF_PATHS FAIL: .* named in 2 files' $(HANDOFF_WORK)/bad/paths.log
	grep -h '^\(HANDOFF_CHECK\|HANDOFF_GDS\|GDS_TILE_COPY\|PIN_TABLE\|HANDOFF_PATHS\|HANDOFF\) FAIL' $(HANDOFF_WORK)/bad/*.log

# ----------------------------------------------------------------------------
# Integration note tables
# ----------------------------------------------------------------------------
# Rewrites the generated includes of the integration notes from the routed
# layouts, the hand-off views, their check and the scan flush, so it runs
# after make handoff and make scan-flush.
handoff-doc:
	mkdir -p $(HANDOFF_WORK)/logs
	for level in hillas_tile hillas_top; do \
	    log=$(HANDOFF_WORK)/logs/$${level}_pins.log; \
	    FLOW_BUILD=$(HANDOFF_FLOW) PIN_LEVEL=$$level PIN_OUT=doc/integration_$$level.rst THREADS=1 \
	        openroad -no_init -no_splash -exit scripts/pin_table.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    grep '^PIN_TABLE' $$log; \
	    grep -q '^PIN_TABLE wrote' $$log || exit 1; \
	done
	$(HANDOFF_PYTHON) scripts/handoff_doc.py --handoff $(HANDOFF_DIR) --check $(HANDOFF_WORK)/check/summary.txt \
	    --flow $(HANDOFF_FLOW) --out doc

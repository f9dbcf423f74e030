# ============================================================================
# repro.mk
# Failing cases of the scripts that keep checkout paths and dates out of the
# hand-off views
# ============================================================================

.PHONY: repro-bad

REPRO_BUILD  := build/repro
REPRO_PYTHON := $(or $(PYTHON_EXE),python3)

# gds_dates.py must zero the dates of a KLayout stream and change no other
# byte, and must fail on a stream cut short and on a missing file.
# netlist_paths.py must take a checkout prefix out of a netlist and fail on a
# missing netlist and on the root /.
repro-bad:
	rm -rf $(REPRO_BUILD)
	mkdir -p $(REPRO_BUILD)
	$(REPRO_PYTHON) tests/cases/repro/gen_gds.py $(REPRO_BUILD)/dated.gds $(REPRO_BUILD)/cut.gds
	cp $(REPRO_BUILD)/dated.gds $(REPRO_BUILD)/zeroed.gds
	$(REPRO_PYTHON) scripts/gds_dates.py $(REPRO_BUILD)/zeroed.gds | tee $(REPRO_BUILD)/zeroed.log
	grep -q '^GDS_DATES .*zeroed.gds: 4 date records set to zero' $(REPRO_BUILD)/zeroed.log
	cmp -s $(REPRO_BUILD)/dated.gds $(REPRO_BUILD)/zeroed.gds && { echo "REPRO FAIL: no date changed"; exit 1; } || true
	test $$(stat -c %s $(REPRO_BUILD)/dated.gds) -eq $$(stat -c %s $(REPRO_BUILD)/zeroed.gds)
	test $$(cmp -l $(REPRO_BUILD)/dated.gds $(REPRO_BUILD)/zeroed.gds | wc -l) -le 96
	! $(REPRO_PYTHON) scripts/gds_dates.py $(REPRO_BUILD)/cut.gds > $(REPRO_BUILD)/cut.log
	grep -q '^GDS_DATES FAIL: .*cut.gds' $(REPRO_BUILD)/cut.log
	! $(REPRO_PYTHON) scripts/gds_dates.py $(REPRO_BUILD)/none.gds > $(REPRO_BUILD)/none.log
	grep -q '^GDS_DATES FAIL: missing' $(REPRO_BUILD)/none.log
	printf '%s\n' 'wire \u_a.f$$func$$$(CURDIR)/rtl/hillas_collector_stage.v:156$$1.$$result ;' \
	    '(* src = "$(CURDIR)/rtl/hillas_top.v:7.25-7.28" *)' > $(REPRO_BUILD)/netlist.v
	$(REPRO_PYTHON) scripts/netlist_paths.py $(REPRO_BUILD)/netlist.v $(CURDIR) | tee $(REPRO_BUILD)/netlist.log
	grep -q '^NETLIST_PATHS .*: 2 occurrences .* 1 of them outside attributes' $(REPRO_BUILD)/netlist.log
	! grep -q '$(CURDIR)' $(REPRO_BUILD)/netlist.v
	grep -q 'f$$func$$rtl/hillas_collector_stage.v:156' $(REPRO_BUILD)/netlist.v
	! $(REPRO_PYTHON) scripts/netlist_paths.py $(REPRO_BUILD)/no_netlist.v $(CURDIR) > $(REPRO_BUILD)/no_netlist.log
	grep -q '^NETLIST_PATHS FAIL: missing' $(REPRO_BUILD)/no_netlist.log
	! $(REPRO_PYTHON) scripts/netlist_paths.py $(REPRO_BUILD)/netlist.v / > $(REPRO_BUILD)/root.log
	grep -q '^NETLIST_PATHS FAIL: the checkout root is /' $(REPRO_BUILD)/root.log
	echo "REPRO_BAD PASS: dates zeroed alone, short stream, missing files and the root / fail"

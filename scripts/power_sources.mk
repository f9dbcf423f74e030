# ============================================================================
# power_sources.mk
# The top's supply feed points in its sign-off TOML against its routed grid
# ============================================================================

.PHONY: power-sources power-sources-update power-sources-bad

PS_DB    ?= build/flow/hillas_top/6_final.odb
PS_BUILD := $(or $(BUILD_DIR),build/power_sources)

$(PS_BUILD)/sources.toml: $(PS_DB) scripts/power_sources.tcl
	mkdir -p $(PS_BUILD)
	PS_DB=$(PS_DB) PS_OUT=$@.tmp THREADS=1 openroad -no_init -exit scripts/power_sources.tcl 2>&1 \
	  | tee $(PS_BUILD)/power_sources.log | grep -E '^(POWER_SOURCES|Error)'
	grep -q '^POWER_SOURCES written' $(PS_BUILD)/power_sources.log
	mv $@.tmp $@

power-sources: $(PS_BUILD)/sources.toml
	python3 scripts/power_sources.py check signoff/hillas_top.toml $<

# After a floorplan change: write the grid's feed points into the TOML.
power-sources-update: $(PS_BUILD)/sources.toml
	python3 scripts/power_sources.py update signoff/hillas_top.toml $<

# A TOML whose north feed points sit on the edge of an older, lower die
# (release 1.1's 1,372.14 um against 1,413.72) must fail the check.
power-sources-bad: $(PS_BUILD)/sources.toml
	sed -E '/^# >>> power sources/,/^# <<< power sources/ s/(\["TopMetal1", [0-9.]+, )1412\.72\]/\11371.14]/' \
	  signoff/hillas_top.toml > $(PS_BUILD)/stale.toml
	! python3 scripts/power_sources.py check $(PS_BUILD)/stale.toml $< > $(PS_BUILD)/bad.log
	cat $(PS_BUILD)/bad.log
	grep -q '^POWER_SOURCES FAIL' $(PS_BUILD)/bad.log

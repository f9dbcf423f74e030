# ----------------------------------------------------------------------------
# Strict antenna check of the top's layout
# ----------------------------------------------------------------------------
# The kit's antenna deck is copied at build time, outside the repository,
# with two changes: a diffusion protects a gate only from the layer whose
# metal joins it, and a layer's metal counts only while none is joined (see
# scripts/antenna_strict.py). The copy runs on the top's final GDS, with the
# metal and gates inside the tiles and SRAMs, which the router's antenna
# check does not see. It takes over half an hour on the top.
# antenna-strict-bad runs the same copy on a small generated layout with one
# bare and one guarded gate, and must report the bare one only.
ANTENNA         := $(BUILD)/antenna_strict
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc scripts/antenna_strict.mk
	mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	# Each of the four changes must have been made, or the kit's deck has
	# changed under the copy.
	test "$$(diff $< $@.new | grep -c '^>')" -eq 4 || { echo "ANTENNA_STRICT FAIL deck copy: changes not made"; exit 1; }
	mv $@.new $@

antenna-strict: $(ANTENNA)/strict.drc $(TOP)/6_final.gds
	rm -f $(ANTENNA)/hillas_top.lyrdb
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(TOP)/6_final.gds -rd topcell=hillas_top \
	    -rd report=$(CURDIR)/$(ANTENNA)/hillas_top.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA)/hillas_top.log 2>&1 || { echo "ANTENNA_STRICT FAIL deck stopped"; exit 1; }
	$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA)/hillas_top.lyrdb $(ANTENNA)/hillas_top.log \
	    | tee $(ANTENNA)/hillas_top.txt
	grep -q '^ANTENNA_STRICT PASS' $(ANTENNA)/hillas_top.txt

antenna-strict-bad: $(ANTENNA)/strict.drc
	rm -f $(ANTENNA)/case.lyrdb
	$(PYTHON_EXE) scripts/antenna_case_gds.py $(ANTENNA)/case.gds
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(CURDIR)/$(ANTENNA)/case.gds -rd topcell=antenna_case \
	    -rd report=$(CURDIR)/$(ANTENNA)/case.lyrdb -rd threads=1 > $(ANTENNA)/case.log 2>&1
	! $(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA)/case.lyrdb $(ANTENNA)/case.log | tee $(ANTENNA)/case.txt
	grep -q '^ANTENNA_STRICT FAIL' $(ANTENNA)/case.txt
	# Only the bare gate, at the origin, is reported; the guarded one is not.
	grep -q '^ANTENNA gates reported 1:' $(ANTENNA)/case.txt
	grep -q '^ANTENNA gate antenna_case polygon: (0.45,0;' $(ANTENNA)/case.txt
	echo "ANTENNA_STRICT bad case failed as it should"

.PHONY: antenna-strict antenna-strict-bad

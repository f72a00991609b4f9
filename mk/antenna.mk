# the kit's antenna deck, made stricter at run time as the sign-off command's notes
# describe, so that a gate counts as protected only by a diode on its own net and
# not by a driver that a higher metal joins; it finds the nets across the
# partition's edge that the abstract hides from the router's antenna check
ANTENNA := $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict antenna-strict-fails

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	grep -q '"d" => diode, var =>' $@

define antenna_report
$(ANTENNA)/$(1).lyrdb: $(BUILD)/$(1)/final/$(1).gds $(ANTENNA)/strict.drc
	klayout -b -r $(abspath $(ANTENNA))/strict.drc -rd input=$$(abspath $$<) -rd topcell=$(1) -rd report=$$(abspath $$@).new > $(ANTENNA)/$(1).log 2>&1
	mv $$@.new $$@
endef
$(foreach l,$(LEVELS),$(eval $(call antenna_report,$(l))))

antenna-strict: $(foreach l,$(LEVELS),$(ANTENNA)/$(l).lyrdb)
	python3 scripts/count_markers.py $^

# the count must fail on a report with a marker and on a missing one
antenna-strict-fails: $(ANTENNA)/rgn_path.lyrdb
	sed 's|<items>|<items><item><category>Ant.b_Metal2</category><cell>rgn_path</cell><visited>false</visited><multiplicity>1</multiplicity><values><value>box: (0,0;1,1)</value></values></item>|' \
	  $< > $(ANTENNA)/marked.lyrdb
	if python3 scripts/count_markers.py $(ANTENNA)/marked.lyrdb; then echo "FAIL a marker passed"; exit 1; fi
	if python3 scripts/count_markers.py $(ANTENNA)/missing.lyrdb; then echo "FAIL a missing report passed"; exit 1; fi
	echo "ok   the count fails on a marker and on a missing report"

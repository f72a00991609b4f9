# the views that the chip takes, gathered in one folder
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(foreach l,$(LEVELS),$(BUILD)/$(l)/views/$(l).lef \
  $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(l)/views/$(l)_$(c).lib)) $(TOP_SHIFT_VIEWS)
HANDOFF_MODES := func bist shift
# make handoff gathers the latest release's views from its own build tree, handoff-1.1 and
# handoff-1.0 those of the earlier releases
HANDOFF_TARGET := $(if $(LAYOUTS_GIVEN),handoff,handoff-1.0)

$(HANDOFF_TARGET): final $(HANDOFF_VIEWS) spef views-check scan-description
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sdc
	$(foreach l,$(LEVELS), \
	  cp $(BUILD)/$(l)/final/$(l).gds $(BUILD)/$(l)/final/$(l).v $(BUILD)/$(l)/final/$(l).def \
	    $(foreach c,slow typ fast,$(BUILD)/$(l)/final/$(l)_$(c).spef) $(BUILD)/$(l)/views/$(l).lef \
	    $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(l)/views/$(l)_$(c).lib) \
	    $(if $(filter rgn_top,$(l)),$(TOP_SHIFT_VIEWS)) $(SCAN)/description/$(l)_scan.def $(SCAN)/description/$(l)_scan.txt $(HANDOFF)/ && \
	  cp $(BUILD)/$(l)/views/$(l)_resolved.sdc $(HANDOFF)/sdc/$(l)_func_resolved.sdc && \
	  python3 scripts/pin_order.py $(BUILD)/$(l)/final/$(l).def $(HANDOFF)/$(l)_pins.csv \
	    --budgets $(BUILD)/$(l)/views/$(l)_resolved.sdc && ) true
	for mode in $(foreach l,$(LEVELS),$(foreach m,$(HANDOFF_MODES),sdc/$(l)_$(m).sdc)); do \
	  cp $$mode $$(sed -n 's|^source \(sdc/[^ ]*\)$$|\1|p' $$mode) $(HANDOFF)/sdc/ || exit 1; done
	cat $(VIEWS_CHECK)/rgn_*.log > $(HANDOFF)/views_check.txt
	ls $(HANDOFF) $(HANDOFF)/sdc
.PHONY: handoff handoff-1.0

# each level's LEF, Liberty and GDS read back against its routed netlist
VIEWS_CHECK := $(BUILD)/views_check
# the top's shift models are checked for the chains' arcs on test_clk
check_views = $(PYTHON) scripts/check_views.py --level $(1) --netlist $(BUILD)/$(1)/final/$(1).v \
  --lef $(2) $(foreach lib,$(3),--lib $(lib)) $(foreach lib,$(4),--shift-lib $(lib)) --gds $(BUILD)/$(1)/final/$(1).gds \
  --tech-lef $(TECH_LEF) --map $(PLATFORM)/sg13g2.map $(if $(filter rgn_top,$(1)),--keepout)
shift_libs = $(if $(filter rgn_top,$(1)),$(TOP_SHIFT_VIEWS))
views_libs = $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).lib)

views-check: $(HANDOFF_VIEWS) $(foreach l,$(LEVELS),$(BUILD)/$(l)/final/$(l).gds)
	@mkdir -p $(VIEWS_CHECK)
	@status=0; $(foreach l,$(LEVELS), \
	  $(call check_views,$(l),$(BUILD)/$(l)/views/$(l).lef,$(call views_libs,$(l)),$(call shift_libs,$(l))) \
	    > $(VIEWS_CHECK)/$(l).log || status=1; \
	  cat $(VIEWS_CHECK)/$(l).log;) \
	if [ $$status = 0 ]; then echo "views-check PASS"; else echo "views-check FAIL"; fi; exit $$status

# copies with one pin taken out of a LEF or a Liberty model, the top's LEF without its
# keep-out on the cut layers, and a func model given as the top's shift model, each of which
# must fail with its own message
VIEWS_BAD := $(VIEWS_CHECK)/bad
lef_without_pin = awk '$$0 == "  PIN $(2)" {skip = 1} !skip; $$0 == "  END $(2)" {skip = 0}' $(1)
lib_without_pin = awk '$$0 == "    pin(\"$(2)\") {" {skip = 1} !skip; skip && $$0 == "    }" {skip = 0}' $(1)
views_expect_fail = if $(call check_views,$(2),$(3),$(4),$(7)) > $(VIEWS_BAD)/$(1).log; then \
  echo "FAIL the check passed $(5)"; status=1; \
  elif grep -q '$(6)' $(VIEWS_BAD)/$(1).log; then echo "$(5) found: $$(grep -m1 '$(6)' $(VIEWS_BAD)/$(1).log)"; \
  else echo "FAIL the check failed on $(5) without naming it ($(VIEWS_BAD)/$(1).log)"; status=1; fi;

views-check-fails: $(HANDOFF_VIEWS) $(foreach l,$(LEVELS),$(BUILD)/$(l)/final/$(l).gds)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@$(call lef_without_pin,$(BUILD)/rgn_top/views/rgn_top.lef,chip_valid) > $(VIEWS_BAD)/rgn_top.lef
	@$(call lib_without_pin,$(BUILD)/rgn_top/views/rgn_top_slow_1p08V_125C.lib,chip_valid) > $(VIEWS_BAD)/rgn_top.lib
	@perl -0777 -pe 's/    LAYER (Cont|Via\d|TopVia\d) ;\n(     RECT [^\n]*\n)+//g' $(BUILD)/rgn_top/views/rgn_top.lef \
	  > $(VIEWS_BAD)/rgn_top_open.lef
	@$(call lef_without_pin,$(BUILD)/rgn_path/views/rgn_path.lef,sum_valid) > $(VIEWS_BAD)/rgn_path.lef
	@$(call lib_without_pin,$(BUILD)/rgn_path/views/rgn_path_fast_1p32V_m40C.lib,sum_valid) > $(VIEWS_BAD)/rgn_path.lib
	@status=0; \
	$(call views_expect_fail,top_lef,rgn_top,$(VIEWS_BAD)/rgn_top.lef,$(call views_libs,rgn_top),a top LEF without chip_valid,ports without a LEF pin: chip_valid,$(TOP_SHIFT_VIEWS)) \
	$(call views_expect_fail,top_lib,rgn_top,$(BUILD)/rgn_top/views/rgn_top.lef,$(VIEWS_BAD)/rgn_top.lib,a top Liberty without chip_valid,ports without a Liberty pin: chip_valid,$(TOP_SHIFT_VIEWS)) \
	$(call views_expect_fail,top_keepout,rgn_top,$(VIEWS_BAD)/rgn_top_open.lef,$(call views_libs,rgn_top),a top LEF without the keep-out on its cut layers,keep-out rectangles missing from the LEF,$(TOP_SHIFT_VIEWS)) \
	$(call views_expect_fail,top_shift,rgn_top,$(BUILD)/rgn_top/views/rgn_top.lef,$(call views_libs,rgn_top),the top's func model given as its shift model,scan inputs without a setup_rising check on test_clk,$(BUILD)/rgn_top/views/rgn_top_slow_1p08V_125C.lib) \
	$(call views_expect_fail,path_lef,rgn_path,$(VIEWS_BAD)/rgn_path.lef,$(call views_libs,rgn_path),a partition LEF without sum_valid,ports without a LEF pin: sum_valid) \
	$(call views_expect_fail,path_lib,rgn_path,$(BUILD)/rgn_path/views/rgn_path.lef,$(VIEWS_BAD)/rgn_path.lib,a partition Liberty without sum_valid,ports without a Liberty pin: sum_valid) \
	if [ $$status = 0 ]; then echo "views-check-fails PASS"; else echo "views-check-fails FAIL"; fi; exit $$status
.PHONY: views-check views-check-fails

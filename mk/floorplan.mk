# the floorplan check must fail on each placed level changed against one of its rules, naming
# what changed; release 2.0's layouts get two cases more, for its macro rows and its keep-out,
# and the partition checked against a 50% target fails unless its release lists the miss
FLOORPLAN_CASES := $(BUILD)/floorplan_cases

floorplan_case = if $(if $(RELEASE),RELEASE=$(RELEASE) )LEVEL=$(1) DEF=$(FLOORPLAN_CASES)/$(2).def \
    UTILIZATION_TARGET=$(if $(4),$(4),$(UTILIZATION_TARGET)) $(call layout_check,scripts/check_floorplan.tcl) \
    > $(FLOORPLAN_CASES)/$(2).log 2>&1; then echo "FAIL $(2): the check passed"; status=1; \
  elif grep -q '^FAIL.*$(3)' $(FLOORPLAN_CASES)/$(2).log; then \
    echo "ok   $(2) fails: $$(grep -m1 '^FAIL.*$(3)' $(FLOORPLAN_CASES)/$(2).log)"; \
  else echo "FAIL $(2): failed without '$(3)' ($(FLOORPLAN_CASES)/$(2).log)"; status=1; fi;

PLACED_PATH := $(BUILD)/rgn_path/place/rgn_path.def
PLACED_TOP := $(BUILD)/rgn_top/place/rgn_top.def
in_blockages := /^BLOCKAGES/ {inside = 1} /^END BLOCKAGES/ {inside = 0}

.PHONY: ci-floorplan-fails
ci-floorplan-fails:
	@rm -rf $(FLOORPLAN_CASES) && mkdir -p $(FLOORPLAN_CASES)
	@awk '$$1 == "-" && $$2 == "u_ctx_phase\\/u_macro" {$$10 = ($$10 == "N" ? "FS" : "N")} {print}' $(PLACED_PATH) \
	  > $(FLOORPLAN_CASES)/macro_turned.def
	@awk '$$1 == "-" && $$2 == "u_chip_odd\\/u_macro" {$$8 -= 40000} {print}' $(PLACED_PATH) \
	  > $(FLOORPLAN_CASES)/macro_moved.def
	@awk 'NR == FNR {if ($$1 == "-") name = $$2; if ($$1 == "+" && $$2 == "PLACED") placed[name] = $$0; next} \
	  $$1 == "-" {name = $$2} \
	  $$1 == "+" && $$2 == "PLACED" && name == "est_data[15]" {$$0 = placed["est_data[16]"]} \
	  $$1 == "+" && $$2 == "PLACED" && name == "est_data[16]" {$$0 = placed["est_data[15]"]} {print}' \
	  $(PLACED_PATH) $(PLACED_PATH) > $(FLOORPLAN_CASES)/pins_swapped.def
	@awk '$$1 == "DIEAREA" {$$7 = int($$7 * 1.1); $$8 = int($$8 * 1.1)} {print}' $(PLACED_PATH) \
	  > $(FLOORPLAN_CASES)/die_wider.def
	@awk '$$1 == "-" && $$2 == "u_path1" {$$10 = "N"} {print}' $(PLACED_TOP) > $(FLOORPLAN_CASES)/partition_turned.def
	@awk '$(in_blockages) inside && /RECT/ && !/PARTIAL/ {for (i = 1; i < NF; i++) if ($$i == "(") $$(i + 1) += 7200} \
	  {print}' $(PLACED_TOP) > $(FLOORPLAN_CASES)/keepout_moved.def
	@awk '$(in_blockages) inside && /PLACEMENT RECT/ && !/PARTIAL/ {$$9 -= 1200; $$10 -= 1200} {print}' $(PLACED_TOP) \
	  > $(FLOORPLAN_CASES)/keepout_cells.def
	@cp $(PLACED_PATH) $(FLOORPLAN_CASES)/utilization_over.def
	@status=0; \
	$(call floorplan_case,rgn_path,macro_turned,u_ctx_phase) \
	$(call floorplan_case,rgn_path,pins_swapped,pin order) \
	$(call floorplan_case,rgn_path,die_wider,outline: die) \
	$(call floorplan_case,rgn_top,partition_turned,partitions: u_path1) \
	$(call floorplan_case,rgn_top,keepout_moved,keep-out) \
	$(if $(filter-out 1.3,$(RELEASE)),$(call floorplan_case,rgn_path,utilization_over,utilization .* over the 50% target,50)) \
	$(if $(filter 2.0 2.1 2.2 2.3 2.4,$(RELEASE)),\
	  $(call floorplan_case,rgn_path,macro_moved,u_chip_odd off the north edge) \
	  $(call floorplan_case,rgn_top,keepout_cells,keep-out: no hard placement blockage)) \
	exit $$status

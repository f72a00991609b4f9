# power of both levels on the workload's activity from a placed database (or any stage's), for
# judging floorplans before route:
#   make power-place                         release 1.0's tree, placed layouts
#   make $(R13_GIVEN) power-place POWER_STAGE=final
POWER_STAGE ?= place
# placement for wires estimated from where the cells stand, spef for the stage's typical extraction
POWER_WIRES ?= placement
# the layout tool's timer reads the database; openroad, the sign-off power check's timer, reads the
# stage's DEF, because the layout tool counts the scan flops' internal power lower on the same activity
POWER_PLACE_TIMER ?= layout
POWER_PLACE := $(BUILD)/power_place
POWER_ACTIVITY := $(POWER_PLACE)/$(POWER_STAGE)
POWER_PLACE_RUN := $(POWER_PLACE)/$(POWER_STAGE)$(if $(filter spef,$(POWER_WIRES)),_spef)$(if $(filter openroad,$(POWER_PLACE_TIMER)),_openroad)
power_timer = $(if $(filter openroad,$(POWER_PLACE_TIMER)),READ_DEF=1 openroad -threads 1 -no_splash -exit $(1),$(call layout_check,$(1)))
# the clock tree's power per clock pin, from a routed layout; make power-place-tree writes it
POWER_TREE ?= scripts/power_place_tree.json
# folder of the sign-off command's power runs (LEVEL-func/report.json) to set beside the estimate
POWER_SIGNOFF ?=

# the workload and its windows, as the sign-off configuration of the release states them
POWER_WORKLOAD := +test=workload
POWER_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
power_window = $(shell python3 -c "import tomllib; p = tomllib.load(open('signoff/$(1)$(SIGNOFF_SUFFIX).toml', 'rb'))['power']; \
  print(p['from_ns'], p['to_ns'])")
POWER_SCOPE_rgn_top := rgn_tb/dut
POWER_SCOPE_rgn_path := rgn_tb/dut/u_path0

.PHONY: power-place power-place-fails power-place-tree

# the workload on the whole chip's netlists, once for each level's window, side by side; the run
# stops at the window's end, so it never reaches the testbench's verdict, and the activity file
# with the window's length stands for a finished run
POWER_NETS := $(POWER_ACTIVITY)/gate/net
$(POWER_ACTIVITY)/rgn_path.saif $(POWER_ACTIVITY)/rgn_top.saif &: $(BUILD)/rgn_top/$(POWER_STAGE)/rgn_top.v \
  $(BUILD)/rgn_path/$(POWER_STAGE)/rgn_path.v $(GATE_BENCH)
	@$(MAKE) --no-print-directory GATE=$(POWER_ACTIVITY)/gate GATE_STAGE=$(POWER_STAGE) $(POWER_NETS)/rgn_top.v \
	  $(POWER_NETS)/rgn_path.v > /dev/null
	@$(call gate_files,$(POWER_ACTIVITY)/files.f,$(POWER_NETS)/rgn_top.v $(POWER_NETS)/rgn_path.v $(GATE_BENCH))
	@rm -f $(POWER_ACTIVITY)/rgn_path.saif $(POWER_ACTIVITY)/rgn_top.saif
	@$(foreach l,$(LEVELS),$(call activity_simulation,$(POWER_ACTIVITY)/files.f,rgn_tb,$(POWER_ACTIVITY)/$(l).saif,rgn_tb.dut,\
	  $(word 1,$(call power_window,$(l))),$(word 2,$(call power_window,$(l))),$(POWER_WORKLOAD) +period_ns=$(POWER_PERIOD_NS)) \
	  > $(POWER_ACTIVITY)/$(l)_simulation.log 2>&1 &) wait
	@for level in $(LEVELS); do \
	  test -s $(POWER_ACTIVITY)/$$level.saif || { tail -5 $(POWER_ACTIVITY)/$$level\_simulation.log; \
	    echo "FAIL no activity from the workload run for $$level"; exit 1; }; \
	done

$(POWER_ACTIVITY)/%_activity.tcl: $(POWER_ACTIVITY)/%.saif scripts/saif_activity.py
	@python3 scripts/saif_activity.py --saif $< --scope $(POWER_SCOPE_$*) --out $@ \
	  --window-ns $$(( $(word 2,$(call power_window,$*)) - $(word 1,$(call power_window,$*)) ))

# one level's estimate: level, stage, activity file, output prefix
power_estimate = LEVEL=$(1) STAGE=$(2) SDC=sdc/$(1)_func.sdc ACTIVITY=$(3) OUT=$(4) \
  WIRES=$(if $(filter spef,$(POWER_WIRES)),$(BUILD)/$(1)/$(2)/$(1)_typ.spef,placement) \
  $(call power_timer,scripts/power_place.tcl) > $(4).log 2>&1

power-place: $(foreach l,$(LEVELS),$(POWER_ACTIVITY)/$(l)_activity.tcl)
	@mkdir -p $(POWER_PLACE_RUN)
	@status=0; for level in $(LEVELS); do \
	  $(call power_estimate,$${level},$(POWER_STAGE),$(POWER_ACTIVITY)/$${level}_activity.tcl,$(POWER_PLACE_RUN)/$${level}) \
	    || { tail -3 $(POWER_PLACE_RUN)/$${level}.log; status=1; }; \
	done; [ $$status -eq 0 ] || { echo "FAIL the estimate did not finish"; exit 1; }
	@python3 scripts/power_place.py --run $(POWER_PLACE_RUN) --tree $(POWER_TREE) \
	  $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF)) --json $(POWER_PLACE_RUN)/summary.json \
	  > $(POWER_PLACE_RUN)/summary.txt; status=$$?; cat $(POWER_PLACE_RUN)/summary.txt; exit $$status

# the clock tree per clock pin, from the estimate of a routed layout
power-place-tree:
	@python3 scripts/power_place.py --run $(POWER_PLACE)/final --write-tree $(POWER_TREE) \
	  --tree-source "written by make power-place-tree from make power-place POWER_STAGE=final on $(BUILD)"

# the estimate must fail without its activity, without its database, on activity whose names are
# not the design's (the top's nets read as the partition's), on a window other than the sign-off
# configuration's, and where the top counts a partition without its own estimate
POWER_PLACE_BAD := $(POWER_PLACE)/bad

define power_place_case
	@if $(2) > $(POWER_PLACE_BAD)/$(1).txt 2>&1; then \
	  echo "FAIL the estimate passed $(3)"; exit 1; \
	elif grep -q -F '$(4)' $(POWER_PLACE_BAD)/$(1).txt $(POWER_PLACE_BAD)/$(1)*.log 2>/dev/null; then \
	  echo "ok   the estimate fails $(3): $$(grep -h -m1 '^FAIL' $(POWER_PLACE_BAD)/$(1).txt $(POWER_PLACE_BAD)/$(1)*.log 2>/dev/null | head -1)"; \
	else \
	  echo "FAIL the estimate fails $(3), but not with '$(4)'"; tail -3 $(POWER_PLACE_BAD)/$(1).txt; exit 1; \
	fi
endef

power-place-fails: BAD := $(POWER_PLACE_BAD)
power-place-fails: GOOD := $(POWER_ACTIVITY)
power-place-fails: $(foreach l,$(LEVELS),$(POWER_ACTIVITY)/$(l)_activity.tcl)
	@rm -rf $(POWER_PLACE_BAD) && mkdir -p $(POWER_PLACE_BAD)/run
	@cp $(POWER_PLACE_RUN)/rgn_top.power.json $(POWER_PLACE_RUN)/rgn_top.figures $(POWER_PLACE_BAD)/run/
	$(call power_place_case,no_activity,$(call power_estimate,rgn_path,$(POWER_STAGE),$(BAD)/none.tcl,$(BAD)/no_activity),without its activity,no activity at)
	$(call power_place_case,no_database,$(call power_estimate,rgn_path,missing,$(GOOD)/rgn_path_activity.tcl,$(BAD)/no_database),without its database,no database at)
	$(call power_place_case,foreign_names,$(call power_estimate,rgn_path,$(POWER_STAGE),$(GOOD)/rgn_top_activity.tcl,$(BAD)/foreign_names),on the top's activity,unmatched)
	$(call power_place_case,other_window,python3 scripts/saif_activity.py --saif $(GOOD)/rgn_path.saif --scope $(POWER_SCOPE_rgn_path) --out $(BAD)/other_window.tcl --window-ns 70600,on a window other than the configuration's,window of the file)
	$(call power_place_case,no_partition,python3 scripts/power_place.py --run $(BAD)/run --tree $(POWER_TREE),where the top has no partition estimate,no estimate of)

# release 1.3's layouts in their own build tree, placed and routed
.PHONY: power-place-1.3
power-place-1.3:
	$(MAKE) --no-print-directory $(R13_GIVEN) power-place POWER_STAGE=$(POWER_STAGE) POWER_WIRES=$(POWER_WIRES) \
	  POWER_PLACE_TIMER=$(POWER_PLACE_TIMER) $(if $(POWER_SIGNOFF),POWER_SIGNOFF=$(POWER_SIGNOFF))

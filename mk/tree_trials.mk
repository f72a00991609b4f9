# trials on release 2.4's top, outside the build of the release and outside CI: the top laid out
# again from its tree stage on release 2.4's placed top, with a step file of eco/release_2_4/trials/
# or, where it passes the layout tool's own options, tools/trials/, sourced right before the tree
# is built, then its power in both modes against release 2.4's
# partition runs. make tree-trial-2.4 TRIAL=leaf_slew (or leaf_slew_lead, idle_gates_at_mux) needs
# release 2.4's layouts and its partition's power runs (make signoff, or make release-2.4-checks
# CHECKS=power-runs); a trial stops where the flow's own stages stop.
TRIAL ?= leaf_slew
TREE_TRIALS := $(BUILD)/tree_trials
TRIAL_BUILD = $(TREE_TRIALS)/$(TRIAL)
TRIAL_ENV = BUILD=$(TRIAL_BUILD) RELEASE=2.4 LEVEL=rgn_top
TRIAL_TOP = $(TRIAL_BUILD)/rgn_top
TRIAL_STEP = $(firstword $(wildcard eco/release_2_4/trials/$(TRIAL).tcl tools/trials/$(TRIAL).tcl))

.PHONY: tree-trial-2.4 tree-trial-2.4-layout tree-trial-2.4-power
tree-trial-2.4: tree-trial-2.4-power

tree-trial-2.4-layout:
	@test -n "$(TRIAL_STEP)" || { echo "FAIL no trial $(TRIAL) in eco/release_2_4/trials/ or tools/trials/"; exit 1; }
	rm -rf $(TRIAL_BUILD) && mkdir -p $(TRIAL_TOP)/eco $(TRIAL_TOP)/cts $(TRIAL_TOP)/route $(TRIAL_TOP)/post \
	  $(TRIAL_TOP)/recover $(TRIAL_TOP)/final $(TRIAL_TOP)/synth
	cp -a $(R24)/rgn_path $(TRIAL_BUILD)/
	cp $(R24)/rgn_top/eco/rgn_top.odb $(TRIAL_TOP)/eco/
	cp $(R24)/rgn_top/synth/rgn_top.v $(TRIAL_TOP)/synth/
	$(TRIAL_ENV) TREE_SDC=$(TREE_SDC_rgn_top) TRACE_STEP=$(TRIAL_STEP) \
	  $(call layout,scripts/tree_trace.tcl) > $(TRIAL_TOP)/cts/tree.log 2>&1
	$(TRIAL_ENV) SDC=$(SDC_rgn_top) CORNERS="$(TREE_CORNERS)" $(call layout,flow/common/cts.tcl) > $(TRIAL_TOP)/cts/cts.log 2>&1
	$(TRIAL_ENV) SDC=$(SDC_rgn_top) CORNERS="$(TREE_CORNERS)" $(call layout,flow/common/route.tcl) > $(TRIAL_TOP)/route/route.log 2>&1
	$(TRIAL_ENV) STAGE=route OUT=$(TRIAL_TOP)/post $(call extract,flow/common/extract.tcl) > $(TRIAL_TOP)/post/extract.log 2>&1
	$(TRIAL_ENV) SDC=$(SDC_rgn_top) CORNERS="$(TREE_CORNERS)" $(call layout,flow/common/post.tcl) > $(TRIAL_TOP)/post/post.log 2>&1
	DATABASE=$(TRIAL_TOP)/post/rgn_top.odb DEF=$(TRIAL_TOP)/post/rgn_top.def $(call layout_check,scripts/write_def.tcl) \
	  > $(TRIAL_TOP)/recover/write_def.log 2>&1
	$(TRIAL_ENV) STAGE=post OUT=$(TRIAL_TOP)/recover $(call extract,flow/common/extract.tcl) > $(TRIAL_TOP)/recover/extract.log 2>&1
	$(TRIAL_ENV) SDC=$(SDC_rgn_top) CORNERS="$(TREE_CORNERS)" $(call layout,flow/common/recover.tcl) > $(TRIAL_TOP)/recover/recover.log 2>&1
	$(TRIAL_ENV) FINISH_FROM=recover SDC=$(SDC_rgn_top) CORNERS="$(TREE_CORNERS)" $(call layout,flow/common/finish.tcl) \
	  > $(TRIAL_TOP)/final/finish.log 2>&1
	$(TRIAL_ENV) STAGE=final OUT=$(TRIAL_TOP)/final $(call extract,flow/common/extract.tcl) > $(TRIAL_TOP)/final/extract.log 2>&1
	$(TRIAL_ENV) SDC=$(SDC_rgn_top) CORNERS="$(TREE_CORNERS)" $(call layout,flow/common/final_timing.tcl) > $(TRIAL_TOP)/final/timing.log 2>&1
	@echo "trial $(TRIAL): $$(paste -s -d ' ' $(TRIAL_TOP)/final/figures.txt)"

# the top's configuration with the trial's layout in place of the release's
tree-trial-2.4-power: tree-trial-2.4-layout
	sed -e 's|build/release_2_4/rgn_top/|$(TRIAL_TOP)/|' -e 's|^name = "rgn_top_2_4-|name = "rgn_top_trial-|' \
	  signoff/rgn_top_2_4.toml > $(TRIAL_BUILD)/rgn_top_trial.toml
	@status=0; for pair in $(POWER_VARIANTS); do variant=$${pair%%:*}; run=$${pair#*:}; \
	  signoff run $(TRIAL_BUILD)/rgn_top_trial.toml --only power,ir -D variant=$$variant -D workload=$$run \
	    -D partition_report=$(R24)/power/rgn_path-$$variant/report.json -j $(POWER_THREADS) \
	    --out $(TRIAL_BUILD)/power/rgn_top-$$variant > $(TRIAL_BUILD)/power_$$variant.log 2>&1 || status=1; \
	  echo "trial $(TRIAL) $$variant: $$(tail -n 1 $(TRIAL_BUILD)/power_$$variant.log)"; \
	  python3 -c "import json,sys; print('  chip', round(json.load(open(sys.argv[1]))['figures']['power_mw'], 3), 'mW')" \
	    $(TRIAL_BUILD)/power/rgn_top-$$variant/report.json || status=1; \
	done; exit $$status

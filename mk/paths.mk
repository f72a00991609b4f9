PATHS := $(BUILD)/paths
PATHS_BUILD ?= $(BUILD)
PATHS_MODES ?= func bist shift
PATHS_CORNERS := slow fast
PATHS_JOBS ?= 2

PATHS_RUNS = $(foreach l,$(LEVELS),$(foreach m,$(PATHS_MODES),$(foreach c,$(PATHS_CORNERS),$(l)/$(m)_$(c))))
PATHS_TABLES = $(PYTHON) scripts/worst_paths.py --modes "$(PATHS_MODES)"

# one timing session of one level in one mode at one corner, on the final layout under PATHS_BUILD
$(PATHS)/%.done: FORCE
	@mkdir -p $(@D); rm -rf $@ $(PATHS)/$*; start=$$(date +%s); \
	BUILD=$(PATHS_BUILD) LEVEL=$(*D) MODE=$(firstword $(subst _, ,$(*F))) CORNER=$(lastword $(subst _, ,$(*F))) \
	  SDC=sdc/$(*D)_$(firstword $(subst _, ,$(*F))).sdc OUT=$(PATHS)/$* \
	  $(call layout_check,scripts/worst_paths.tcl) > $(PATHS)/$*.log 2>&1; status=$$?; \
	echo "$* $$(( $$(date +%s) - start )) s, exit $$status" >> $(PATHS)/times.txt; \
	if [ $$status = 0 ]; then touch $@; else tail -3 $(PATHS)/$*.log; exit $$status; fi

.PHONY: worst-paths worst-paths-fails worst-paths-1.3 worst-paths-2.0 worst-paths-fails-2.0
.PHONY: worst-paths-2.1 worst-paths-fails-2.1
.PRECIOUS: $(PATHS)/%.done

# the worst setup paths at the slow corner and the worst hold path at the fast one, per level,
# and the worst slacks of the other modes; two sessions at a time
worst-paths:
	@mkdir -p $(PATHS); rm -f $(PATHS)/times.txt; start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(PATHS_JOBS) $(foreach r,$(PATHS_RUNS),$(PATHS)/$(r).done); status=$$?; \
	echo "layouts under $(PATHS_BUILD), $$(( $$(date +%s) - start )) s" >> $(PATHS)/times.txt; \
	$(PATHS_TABLES) --out $(PATHS)/worst_paths.rst $(foreach l,$(LEVELS),$(PATHS)/$(l)) || status=1; \
	cat $(PATHS)/times.txt; exit $$status

# each damaged copy of the partition's results must fail with the message that names the fault
paths_expect_failure = rm -rf $(PATHS)/bad/$(1); mkdir -p $(PATHS)/bad/$(1); cp -r $(PATHS)/rgn_path $(PATHS)/bad/$(1)/; \
	$(2); \
	if $(PATHS_TABLES) --out $(PATHS)/bad/$(1)/worst_paths.rst $(PATHS)/bad/$(1)/rgn_path > $(PATHS)/bad/$(1).log 2>&1; then \
	  echo "FAIL $(1): the tables were written"; status=1; \
	elif ! grep -q "$(3)" $(PATHS)/bad/$(1).log; then \
	  echo "FAIL $(1): no message '$(3)'"; status=1; \
	else echo "ok   $(1): $$(tail -1 $(PATHS)/bad/$(1).log)"; fi

# and each damaged input of a session must stop it
paths_session_failure = rm -rf $(PATHS)/bad/$(1); mkdir -p $(PATHS)/bad/$(1)/rgn_path/final; \
	ln -s $(abspath $(PATHS_BUILD))/rgn_path/final/rgn_path.odb $(PATHS)/bad/$(1)/rgn_path/final/; \
	$(2); \
	if $(MAKE) --no-print-directory $(PATHS)/bad/$(1)/out/rgn_path/func_slow.done PATHS=$(PATHS)/bad/$(1)/out \
	  PATHS_BUILD=$(PATHS)/bad/$(1) > $(PATHS)/bad/$(1).log 2>&1; then \
	  echo "FAIL $(1): the session passed"; status=1; \
	elif ! grep -q "$(3)" $(PATHS)/bad/$(1)/out/rgn_path/func_slow.log; then \
	  echo "FAIL $(1): no message '$(3)'"; status=1; \
	else echo "ok   $(1): $$(grep -h -m1 -o 'worst paths: .*' $(PATHS)/bad/$(1)/out/rgn_path/func_slow.log)"; fi

worst-paths-fails:
	@test -f $(PATHS)/rgn_path/func_slow/setup.rpt || { echo "run make worst-paths first"; exit 1; }; status=0; \
	$(call paths_expect_failure,cut_in_path,\
	  head -n 200 $(PATHS)/rgn_path/func_slow/setup.rpt > $(PATHS)/bad/cut_in_path/rgn_path/func_slow/setup.rpt,\
	  ends inside a path); \
	$(call paths_expect_failure,cut_between_paths,\
	  awk '/^Startpoint/ { count++ } count < 3' $(PATHS)/rgn_path/func_slow/setup.rpt \
	    > $(PATHS)/bad/cut_between_paths/rgn_path/func_slow/setup.rpt,\
	  holds 2 paths); \
	$(call paths_expect_failure,missing_hold,\
	  rm $(PATHS)/bad/missing_hold/rgn_path/func_fast/hold.rpt,\
	  is missing); \
	$(call paths_expect_failure,edited_slack,\
	  perl -0pi -e 's/[0-9.]+(   slack \(MET\))/9.999$$1/' $(PATHS)/bad/edited_slack/rgn_path/func_slow/setup.rpt,\
	  is not its slack); \
	$(call paths_expect_failure,other_listed_slack,\
	  perl -pi -e 's/^(setup\t1\t)[0-9.]+/$${1}0.500/' $(PATHS)/bad/other_listed_slack/rgn_path/func_slow/paths.txt,\
	  differs from); \
	$(call paths_expect_failure,zeroed_endpoints,\
	  perl -pi -e 's/ [0-9]+$$/ 0/' $(PATHS)/bad/zeroed_endpoints/rgn_path/func_slow/endpoints.txt,\
	  but the worst setup slack is); \
	$(call paths_expect_failure,dropped_point,\
	  sed -i 2d $(PATHS)/bad/dropped_point/rgn_path/func_slow/points.txt,\
	  do not follow its report); \
	$(call paths_session_failure,missing_spef,true,is missing); \
	$(call paths_session_failure,top_spef,\
	  ln -s $(abspath $(PATHS_BUILD))/rgn_top/final/rgn_top_slow.spef $(PATHS)/bad/top_spef/rgn_path/final/rgn_path_slow.spef,\
	  does not fit); \
	$(call paths_session_failure,dropped_net,\
	  awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	    $(PATHS_BUILD)/rgn_path/final/rgn_path_slow.spef > $(PATHS)/bad/dropped_net/rgn_path/final/rgn_path_slow.spef,\
	  lack parasitics); \
	exit $$status

# release 1.3's, 2.0's and 2.1's layouts, each from its own build tree, with the results in its paths folder
worst-paths-1.3:
	$(MAKE) --no-print-directory $(R13_GIVEN) worst-paths

worst-paths-2.0:
	$(MAKE) --no-print-directory $(R20_GIVEN) worst-paths

worst-paths-fails-2.0:
	$(MAKE) --no-print-directory $(R20_GIVEN) worst-paths-fails

worst-paths-2.1:
	$(MAKE) --no-print-directory $(R21_GIVEN) worst-paths

worst-paths-fails-2.1:
	$(MAKE) --no-print-directory $(R21_GIVEN) worst-paths-fails

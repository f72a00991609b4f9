RESET_ARRIVAL := $(BUILD)/reset_arrival
RESET_MODES ?= func bist
RESET_CORNERS ?= slow
RESET_SOURCE ?= u_clocks/u_core_reset/second_stage*

# the budget of core_rst_n as the partition's constraints set it, -max and -min
reset_budget = $(shell sed -n 's/^set_input_delay .* -$(1) \([0-9.]*\) \[get_ports core_rst_n\]$$/\1/p' sdc/rgn_path_ports.sdc)
RESET_BUDGET_MAX ?= $(call reset_budget,max)
RESET_BUDGET_MIN ?= $(call reset_budget,min)

reset_session = mkdir -p $(RESET_ARRIVAL)/$(1)_$(2) && rm -f $(RESET_ARRIVAL)/$(1)_$(2)/arrivals.txt && \
  SCOPE=flat MODE=$(1) CORNER=$(2) STAGE=final OUT=$(RESET_ARRIVAL)/$(1)_$(2) PARASITICS=spef CLOCKS=propagated \
  RESET_SOURCE='$(RESET_SOURCE)' RESET_BUDGET_MAX='$(RESET_BUDGET_MAX)' RESET_BUDGET_MIN='$(RESET_BUDGET_MIN)' \
  $(call layout_check,scripts/reset_arrival.tcl) > $(RESET_ARRIVAL)/$(1)_$(2).log 2>&1

.PHONY: reset-arrival reset-arrival-fails reset-arrival-releases

# the synchronized core reset at every partition copy against the partition's budget, flat on
# the routed layouts of both levels with their parasitics
reset-arrival:
	@mkdir -p $(RESET_ARRIVAL); status=0; table=$(RESET_ARRIVAL)/reset_arrival.txt; \
	echo "layouts $(BUILD), budget $(RESET_BUDGET_MAX) ns late and $(RESET_BUDGET_MIN) ns early, ns from each copy's mean clock" > $$table.new; \
	first=1; \
	for mode in $(RESET_MODES); do for corner in $(RESET_CORNERS); do \
	  start=$$(date +%s); \
	  $(call reset_session,$${mode},$${corner}) || status=1; \
	  echo "$$mode $$corner: $$(( $$(date +%s) - start )) s, log $(RESET_ARRIVAL)/$${mode}_$$corner.log"; \
	  file=$(RESET_ARRIVAL)/$${mode}_$$corner/arrivals.txt; \
	  if [ ! -s $$file ]; then echo "$$mode $$corner no result, see its log" >> $$table.new; status=1; continue; fi; \
	  if [ $$first = 1 ]; then head -1 $$file >> $$table.new; first=0; fi; \
	  tail -n +2 $$file >> $$table.new; \
	  verdict=$$(grep -h -o 'reset arrival: .*' $(RESET_ARRIVAL)/$${mode}_$$corner.log | awk '!seen[$$0]++'); \
	  echo "$${verdict:-$$mode $$corner: the session left no verdict}" >> $$table.new; \
	done; done; \
	mv $$table.new $$table; cat $$table; \
	if [ $$status -ne 0 ]; then echo "FAIL reset arrival, see $$table"; fi; exit $$status

# release 1.3's and release 2.0's layouts, each from its own build tree
reset-arrival-releases:
	@status=0; \
	$(MAKE) --no-print-directory $(R13_GIVEN) reset-arrival || status=1; \
	$(MAKE) --no-print-directory $(R20_GIVEN) reset-arrival || status=1; \
	exit $$status

# each bad input must fail its run with the message that names the fault
reset_expect_failure = rm -rf $(RESET_ARRIVAL)/bad/$(1); mkdir -p $(RESET_ARRIVAL)/bad/$(1); \
	if $(MAKE) --no-print-directory reset-arrival RESET_ARRIVAL=$(RESET_ARRIVAL)/bad/$(1) RESET_MODES=func $(2) \
	  > $(RESET_ARRIVAL)/bad/$(1)/make.log 2>&1; then \
	  echo "FAIL $(1): the run passed"; status=1; \
	elif ! grep -q "$(3)" $(RESET_ARRIVAL)/bad/$(1)/*.log; then \
	  echo "FAIL $(1): the run failed without the message '$(3)'"; status=1; \
	else echo "ok   $(1): $$(grep -h -m1 "$(3)" $(RESET_ARRIVAL)/bad/$(1)/*.log | head -1 | sed 's/^.*reset arrival: //' | cut -c1-200)"; fi;

# a budget under the arrival, a hold budget over it, no budget, a source that matches no
# cell, and a layout without its partition's parasitics
reset-arrival-fails:
	@mkdir -p $(RESET_ARRIVAL)/bad/no_spef/rgn_path/final $(RESET_ARRIVAL)/bad/no_spef/rgn_top/final; status=0; \
	for file in rgn_path/final/rgn_path.v rgn_top/final/rgn_top.v rgn_top/final/rgn_top_slow.spef; do \
	  ln -sfn $(abspath $(BUILD))/$$file $(RESET_ARRIVAL)/bad/no_spef/$$file; done; \
	$(call reset_expect_failure,late_budget,RESET_BUDGET_MAX=1.0,over the budget) \
	$(call reset_expect_failure,early_budget,RESET_BUDGET_MIN=5.0,under the hold budget) \
	$(call reset_expect_failure,no_budget,RESET_BUDGET_MAX=,not a pair of numbers) \
	$(call reset_expect_failure,no_source,RESET_SOURCE=u_clocks/u_absent_reset/second_stage*,matches 0 cells) \
	$(call reset_expect_failure,no_partition_spef,BUILD=$(RESET_ARRIVAL)/bad/no_spef,is missing) \
	exit $$status

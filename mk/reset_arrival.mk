RESET_ARRIVAL := $(BUILD)/reset_arrival
RESET_MODES ?= func bist
RESET_CORNERS ?= slow fast
RESET_SOURCE ?= u_clocks/u_core_reset/second_stage*
RESET_PARASITICS ?= spef

# the budget of core_rst_n as the partition's constraints set it, -max and -min
reset_budget = $(shell sed -n 's/^set_input_delay .* -$(1) \([0-9.]*\) \[get_ports core_rst_n\]$$/\1/p' sdc/rgn_path_ports.sdc)
RESET_BUDGET_MAX ?= $(call reset_budget,max)
RESET_BUDGET_MIN ?= $(call reset_budget,min)

# the late arrival must stay under the budget by the spare, and the copies within the spread
# of one another, at the slow corner
RESET_SPARE ?= 0.3
RESET_SPREAD ?= 0.3
RESET_LATE_CORNER ?= slow

# every top cell from the synchronizer to a copy's core_rst_n, where % stands for the copy's number
RESET_PLAN_CELLS ?= u_clocks/u_core_reset/second_stage$$_DFF_PN0_ core_reset_bypass core_reset_path%

# one flat session: mode, corner, folder, and the inputs that are not the final layouts of $(BUILD)
reset_session = mkdir -p $(3)/$(1)_$(2) && rm -f $(3)/$(1)_$(2)/arrivals.txt $(3)/$(1)_$(2)/cells.txt && \
  SCOPE=flat MODE=$(1) CORNER=$(2) STAGE=final OUT=$(3)/$(1)_$(2) PARASITICS=$(RESET_PARASITICS) CLOCKS=propagated \
  RESET_SOURCE='$(RESET_SOURCE)' RESET_BUDGET_MAX='$(RESET_BUDGET_MAX)' RESET_BUDGET_MIN='$(RESET_BUDGET_MIN)' \
  RESET_SPARE='$(RESET_SPARE)' RESET_SPREAD='$(RESET_SPREAD)' RESET_LATE_CORNER='$(RESET_LATE_CORNER)' \
  RESET_PLAN_CELLS='$(RESET_PLAN_CELLS)' $(4) $(call layout_check,scripts/reset_arrival.tcl) > $(3)/$(1)_$(2).log 2>&1

# every mode and corner into one table: folder, the layouts it reads, and their inputs
reset_check = mkdir -p $(1); status=0; table=$(1)/reset_arrival.txt; \
	echo "$(2)" > $$table.new; \
	echo "budget $(RESET_BUDGET_MAX) ns late less a spare of $(RESET_SPARE) ns at $(RESET_LATE_CORNER), copies within $(RESET_SPREAD) ns, $(RESET_BUDGET_MIN) ns early; ns from each copy's mean clock" >> $$table.new; \
	first=1; cells=; : > $$table.seen; \
	for mode in $(RESET_MODES); do for corner in $(RESET_CORNERS); do \
	  start=$$(date +%s); \
	  $(call reset_session,$${mode},$${corner},$(1),$(3)) || status=1; \
	  echo "$$mode $$corner: $$(( $$(date +%s) - start )) s, log $(1)/$${mode}_$$corner.log"; \
	  if [ -z "$$cells" ] && [ -s $(1)/$${mode}_$$corner/cells.txt ]; then cells=$(1)/$${mode}_$$corner/cells.txt; fi; \
	  file=$(1)/$${mode}_$$corner/arrivals.txt; \
	  if [ ! -s $$file ]; then echo "$$mode $$corner no result, see its log" >> $$table.new; status=1; continue; fi; \
	  if [ $$first = 1 ]; then head -1 $$file >> $$table.new; first=0; fi; \
	  tail -n +2 $$file >> $$table.new; \
	  verdict=$$(grep -h -o 'reset arrival: .*' $(1)/$${mode}_$$corner.log | awk '!seen[$$0]++'); \
	  if [ -z "$$verdict" ]; then echo "$$mode $$corner: the session left no verdict" >> $$table.new; status=1; \
	  else new=$$(echo "$$verdict" | grep -v -x -F -f $$table.seen); echo "$$verdict" >> $$table.seen; \
	    echo "$${new:-reset arrival: $$mode at $$corner, only the faults listed above}" >> $$table.new; fi; \
	done; done; \
	if [ -n "$$cells" ]; then printf '\ntop cells from the synchronizer to each copy, in order\n' >> $$table.new; cat $$cells >> $$table.new; \
	else echo "no session listed the cells from the synchronizer" >> $$table.new; status=1; fi; \
	mv $$table.new $$table; rm -f $$table.seen; cat $$table; \
	if [ $$status -ne 0 ]; then echo "FAIL reset arrival, see $$table"; fi; exit $$status

# The top after its clock tree: the placement's estimate of its wires, with the partition's final
# netlist and parasitics. The estimate has one set of wire values, so both corners read it.
reset_cts_check = mkdir -p $(1)/rgn_top/cts/reset_arrival && \
	$(if $(2),RELEASE=$(2) )BUILD=$(1) LEVEL=rgn_top DATABASE=$(1)/rgn_top/cts/rgn_top.odb SDC=$(SDC_rgn_top) \
	  SPEF=$(1)/rgn_top/cts/reset_arrival/rgn_top.spef $(call layout_check,scripts/estimate_spef.tcl) \
	  > $(1)/rgn_top/cts/reset_arrival/estimate.log 2>&1 || { tail -3 $(1)/rgn_top/cts/reset_arrival/estimate.log; exit 1; }; \
	$(call reset_check,$(1)/rgn_top/cts/reset_arrival,top $(1)/rgn_top after the clock tree with wires estimated from its placement and partition $(1)/rgn_path/final,\
	  FLAT_NETLIST_rgn_top=$(1)/rgn_top/cts/rgn_top.v FLAT_SPEF_rgn_top=$(1)/rgn_top/cts/reset_arrival/rgn_top.spef \
	  FLAT_NETLIST_rgn_path=$(1)/rgn_path/final/rgn_path.v FLAT_SPEF_rgn_path=$(1)/rgn_path/final/rgn_path_$${corner}.spef)

# the routed top with the post-route extraction, which reads the route stage's DEF, and the
# partition's final netlist and parasitics
reset_route_check = mkdir -p $(1)/rgn_top/route/reset_arrival && \
	DATABASE=$(1)/rgn_top/route/rgn_top.odb NETLIST=$(1)/rgn_top/route/reset_arrival/rgn_top.v \
	  $(call layout_check,scripts/write_netlist.tcl) > $(1)/rgn_top/route/reset_arrival/netlist.log 2>&1 \
	  || { tail -3 $(1)/rgn_top/route/reset_arrival/netlist.log; exit 1; }; \
	$(call reset_check,$(1)/rgn_top/route/reset_arrival,top $(1)/rgn_top routed with the post-route extraction and partition $(1)/rgn_path/final,\
	  FLAT_NETLIST_rgn_top=$(1)/rgn_top/route/reset_arrival/rgn_top.v FLAT_SPEF_rgn_top=$(1)/rgn_top/post/rgn_top_$${corner}.spef \
	  FLAT_NETLIST_rgn_path=$(1)/rgn_path/final/rgn_path.v FLAT_SPEF_rgn_path=$(1)/rgn_path/final/rgn_path_$${corner}.spef)

RESET_INPUTS := mk/reset_arrival.mk scripts/reset_arrival.tcl scripts/flat_design.tcl sdc/rgn_path_ports.sdc \
  $(wildcard sdc/rgn_common.sdc sdc/rgn_top_*.sdc)

.PHONY: reset-arrival reset-arrival-cts reset-arrival-route reset-arrival-fails reset-arrival-releases

# the synchronized core reset at every partition copy against the partition's budget, flat on
# the routed layouts of both levels with their parasitics
reset-arrival:
	@$(call reset_check,$(RESET_ARRIVAL),layouts $(BUILD))

# the same on the top's clock tree or routed stage of the build tree, as the flows of releases 2.1 to 2.4 run it
reset-arrival-cts:
	@$(call reset_cts_check,$(BUILD),$(RELEASE))

reset-arrival-route:
	@$(call reset_route_check,$(BUILD))

# In release 2.1's flow the top's routing waits for the check after the clock tree, and the
# stages after the post-route repairs wait for the check on the routed top, so a miss stops make.
ifndef LAYOUTS_GIVEN
$(R21)/rgn_top/cts/reset_arrival.txt: $(R21)/rgn_top/cts/rgn_top.def $(R21)/rgn_path/final/rgn_path.def \
  scripts/estimate_spef.tcl $(RESET_INPUTS)
	@$(call reset_cts_check,$(R21),2.1)
	@cp $(R21)/rgn_top/cts/reset_arrival/reset_arrival.txt $@

$(R21)/rgn_top/route/reset_arrival.txt: $(R21)/rgn_top/post/rgn_top.odb $(R21)/rgn_path/final/rgn_path.def \
  scripts/write_netlist.tcl $(RESET_INPUTS)
	@$(call reset_route_check,$(R21))
	@cp $(R21)/rgn_top/route/reset_arrival/reset_arrival.txt $@

$(R21)/rgn_top/route/inputs.sha: | $(R21)/rgn_top/cts/reset_arrival.txt
$(R21)/rgn_top/recover/inputs.sha $(R21)/rgn_top/final/inputs.sha: | $(R21)/rgn_top/route/reset_arrival.txt

# release 2.2's flow, as release 2.1's
$(R22)/rgn_top/cts/reset_arrival.txt: $(R22)/rgn_top/cts/rgn_top.def $(R22)/rgn_path/final/rgn_path.def \
  scripts/estimate_spef.tcl $(RESET_INPUTS)
	@$(call reset_cts_check,$(R22),2.2)
	@cp $(R22)/rgn_top/cts/reset_arrival/reset_arrival.txt $@

$(R22)/rgn_top/route/reset_arrival.txt: $(R22)/rgn_top/post/rgn_top.odb $(R22)/rgn_path/final/rgn_path.def \
  scripts/write_netlist.tcl $(RESET_INPUTS)
	@$(call reset_route_check,$(R22))
	@cp $(R22)/rgn_top/route/reset_arrival/reset_arrival.txt $@

$(R22)/rgn_top/route/inputs.sha: | $(R22)/rgn_top/cts/reset_arrival.txt
$(R22)/rgn_top/recover/inputs.sha $(R22)/rgn_top/final/inputs.sha: | $(R22)/rgn_top/route/reset_arrival.txt

# release 2.3's flow, as release 2.1's
$(R23)/rgn_top/cts/reset_arrival.txt: $(R23)/rgn_top/cts/rgn_top.def $(R23)/rgn_path/final/rgn_path.def \
  scripts/estimate_spef.tcl $(RESET_INPUTS)
	@$(call reset_cts_check,$(R23),2.3)
	@cp $(R23)/rgn_top/cts/reset_arrival/reset_arrival.txt $@

$(R23)/rgn_top/route/reset_arrival.txt: $(R23)/rgn_top/post/rgn_top.odb $(R23)/rgn_path/final/rgn_path.def \
  scripts/write_netlist.tcl $(RESET_INPUTS)
	@$(call reset_route_check,$(R23))
	@cp $(R23)/rgn_top/route/reset_arrival/reset_arrival.txt $@

$(R23)/rgn_top/route/inputs.sha: | $(R23)/rgn_top/cts/reset_arrival.txt
$(R23)/rgn_top/recover/inputs.sha $(R23)/rgn_top/final/inputs.sha: | $(R23)/rgn_top/route/reset_arrival.txt

# release 2.4's flow, as release 2.1's
$(R24)/rgn_top/cts/reset_arrival.txt: $(R24)/rgn_top/cts/rgn_top.def $(R24)/rgn_path/final/rgn_path.def \
  scripts/estimate_spef.tcl $(RESET_INPUTS)
	@$(call reset_cts_check,$(R24),2.4)
	@cp $(R24)/rgn_top/cts/reset_arrival/reset_arrival.txt $@

$(R24)/rgn_top/route/reset_arrival.txt: $(R24)/rgn_top/post/rgn_top.odb $(R24)/rgn_path/final/rgn_path.def \
  scripts/write_netlist.tcl $(RESET_INPUTS)
	@$(call reset_route_check,$(R24))
	@cp $(R24)/rgn_top/route/reset_arrival/reset_arrival.txt $@

$(R24)/rgn_top/route/inputs.sha: | $(R24)/rgn_top/cts/reset_arrival.txt
$(R24)/rgn_top/recover/inputs.sha $(R24)/rgn_top/final/inputs.sha: | $(R24)/rgn_top/route/reset_arrival.txt
endif

# release 1.3's and release 2.0's layouts, each from its own build tree
reset-arrival-releases:
	@status=0; \
	$(MAKE) --no-print-directory $(R13_GIVEN) reset-arrival || status=1; \
	$(MAKE) --no-print-directory $(R20_GIVEN) reset-arrival || status=1; \
	exit $$status

# each bad input must fail its run with the message that names the fault, in func at one corner
reset_expect_failure = rm -rf $(RESET_ARRIVAL)/bad/$(1); mkdir -p $(RESET_ARRIVAL)/bad/$(1); \
	if $(MAKE) --no-print-directory reset-arrival RESET_ARRIVAL=$(RESET_ARRIVAL)/bad/$(1) RESET_MODES=func \
	  RESET_CORNERS=slow $(2) > $(RESET_ARRIVAL)/bad/$(1)/make.log 2>&1; then \
	  echo "FAIL $(1): the run passed"; status=1; \
	elif ! grep -q "$(3)" $(RESET_ARRIVAL)/bad/$(1)/*.log; then \
	  echo "FAIL $(1): the run failed without the message '$(3)'"; status=1; \
	else echo "ok   $(1): $$(grep -h -m1 "$(3)" $(RESET_ARRIVAL)/bad/$(1)/*.log | head -1 | sed 's/^.*reset arrival: //' | cut -c1-200)"; fi;

# a budget under the arrival, a hold budget over it at either corner, no budget, a source that
# matches no cell, a layout without its partition's parasitics, a spare and a spread that the
# arrivals miss, a buffer spliced in front of u_path0, and a planned cell that no path takes
reset-arrival-fails:
	@mkdir -p $(RESET_ARRIVAL)/bad/no_spef/rgn_path/final $(RESET_ARRIVAL)/bad/no_spef/rgn_top/final; status=0; \
	for file in rgn_path/final/rgn_path.v rgn_top/final/rgn_top.v rgn_top/final/rgn_top_slow.spef; do \
	  ln -sfn $(abspath $(BUILD))/$$file $(RESET_ARRIVAL)/bad/no_spef/$$file; done; \
	awk '/^ *rgn_path u_path0 / { inside = 1; print " wire spliced_reset_net;" } \
	  inside && match($$0, /\.core_rst_n\([^)]*\)/) { \
	    net = substr($$0, RSTART + 12, RLENGTH - 13); sub(/\.core_rst_n\([^)]*\)/, ".core_rst_n(spliced_reset_net)") } \
	  inside && /\);$$/ { inside = 0 } \
	  /^endmodule/ && net != "" { print " sg13g2_buf_1 spliced_reset_buffer (.A(" net "), .X(spliced_reset_net));"; spliced = 1 } \
	  { print } END { if (!spliced) exit 1 }' \
	  $(BUILD)/rgn_top/final/rgn_top.v > $(RESET_ARRIVAL)/bad/spliced_rgn_top.v \
	  || { echo "FAIL spliced_buffer: u_path0/core_rst_n not found in $(BUILD)/rgn_top/final/rgn_top.v"; status=1; }; \
	$(call reset_expect_failure,late_budget,RESET_BUDGET_MAX=0.1,over the budget) \
	$(call reset_expect_failure,early_budget,RESET_BUDGET_MIN=5.0,at slow arrives .* under the hold budget) \
	$(call reset_expect_failure,no_budget,RESET_BUDGET_MAX=,not a pair of numbers) \
	$(call reset_expect_failure,no_source,RESET_SOURCE=u_clocks/u_absent_reset/second_stage*,matches 0 cells) \
	$(call reset_expect_failure,no_partition_spef,BUILD=$(RESET_ARRIVAL)/bad/no_spef,is missing) \
	$(call reset_expect_failure,short_spare,RESET_SPARE=3.0,short of its spare) \
	$(call reset_expect_failure,wide_spread,RESET_SPREAD=0.001,wider than the spread) \
	$(call reset_expect_failure,early_fast,RESET_CORNERS=fast RESET_BUDGET_MIN=5.0,at fast arrives .* under the hold budget) \
	$(call reset_expect_failure,spliced_buffer,FLAT_NETLIST_rgn_top=$(RESET_ARRIVAL)/bad/spliced_rgn_top.v RESET_PARASITICS=none,not in the plan: .*spliced_reset_buffer (sg13g2_buf_1)) \
	$(call reset_expect_failure,absent_plan_cell,RESET_PLAN_CELLS='$(subst $$,$$$$,$(RESET_PLAN_CELLS)) core_reset_absent%',planned cell core_reset_absent0 is not on the path) \
	exit $$status

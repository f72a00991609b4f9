# the trace of the top's clock power from release 2.1 to release 2.4: the top's tree stage run
# again on release 2.1's and release 2.3's placed tops, with either release's partition views, with
# each part of the partition's clock pin taken from the other release, and with the partitions'
# clock pins aimed at other offsets; each run's tree priced by scripts/clock_network.tcl and
# weighed with the gates' activity of release 2.3's power runs (scripts/tree_estimate.py).
# make tree-trace needs release 2.1's and 2.3's layouts and release 2.3's power runs
# (make release-2.3-checks CHECKS=power-runs); make -j runs the tree stages side by side
TREE_TRACE := $(BUILD)/tree_trace
TREE_TRACE_THREADS ?= 4
TREE_TRACE_OFFSETS ?= 0 0.06 0.18 0.24 0.36
TREE_TRACE_OFFSETS_2_1 ?= 0.06 0.18 0.24
# name, placed top's build tree, partition views
TREE_TRACE_RUNS := r21:$(R21):$(R21)/rgn_path/views r23:$(R23):$(R23)/rgn_path/views \
  r23_views21:$(R23):$(R21)/rgn_path/views r21_views23:$(R21):$(R23)/rgn_path/views \
  r21_paths23:$(R21):$(TREE_TRACE)/views/r21_paths23 r21_cap23:$(R21):$(TREE_TRACE)/views/r21_cap23 \
  r23_paths21:$(R23):$(TREE_TRACE)/views/r23_paths21 r23_cap21:$(R23):$(TREE_TRACE)/views/r23_cap21 \
  $(foreach o,$(TREE_TRACE_OFFSETS),r23_offset$(o):$(R23):$(R23)/rgn_path/views:$(o)) \
  $(foreach o,$(TREE_TRACE_OFFSETS_2_1),r21_offset$(o):$(R21):$(R21)/rgn_path/views:$(o))

# views with one part of the other release's clock pin: name, base views, other views, part
define tree_trace_view
$(TREE_TRACE)/views/$(1)/rgn_path_slow_1p08V_125C.lib: scripts/view_clock_swap.py
	python3 scripts/view_clock_swap.py --base $(2) --other $(3) --part $(4) --out $$(@D)
endef
$(eval $(call tree_trace_view,r21_paths23,$(R21)/rgn_path/views,$(R23)/rgn_path/views,paths))
$(eval $(call tree_trace_view,r21_cap23,$(R21)/rgn_path/views,$(R23)/rgn_path/views,cap))
$(eval $(call tree_trace_view,r23_paths21,$(R23)/rgn_path/views,$(R21)/rgn_path/views,paths))
$(eval $(call tree_trace_view,r23_cap21,$(R23)/rgn_path/views,$(R21)/rgn_path/views,cap))

# one run: name, placed top's build tree, views, offset (empty: the release's own 0.12 ns)
define tree_trace_run
$(TREE_TRACE)/$(1)/network/figures.txt: $(2)/rgn_top/eco/rgn_top.odb $(if $(filter $(TREE_TRACE)/%,$(3)),$(3)/rgn_path_slow_1p08V_125C.lib) \
  scripts/tree_trace.tcl scripts/clock_network.tcl flow/common/tree.tcl
	rm -rf $(TREE_TRACE)/$(1) && mkdir -p $(TREE_TRACE)/$(1)/rgn_top/eco $(TREE_TRACE)/$(1)/rgn_path/views
	cp $(2)/rgn_top/eco/rgn_top.odb $(TREE_TRACE)/$(1)/rgn_top/eco/
	cp $(3)/rgn_path.lef $(3)/rgn_path_*.lib $(TREE_TRACE)/$(1)/rgn_path/views/
	$(if $(4),printf 'foreach block $$$$blocks {\n  set_clock_latency $(4) [get_pins -of_objects [get_cells -filter "ref_name == $$$$block"] -filter "name == core_clk"]\n}\n' \
	  > $(TREE_TRACE)/$(1)/offset.tcl)
	BUILD=$(TREE_TRACE)/$(1) RELEASE=2.3 LEVEL=rgn_top TREE_SDC=$(TREE_SDC_rgn_top) $(if $(4),TRACE_STEP=$(TREE_TRACE)/$(1)/offset.tcl) \
	  $(LAYOUT) -threads $(TREE_TRACE_THREADS) -no_splash -exit scripts/tree_trace.tcl > $(TREE_TRACE)/$(1)/tree.log 2>&1
	BUILD=$(TREE_TRACE)/$(1) RELEASE=2.3 LEVEL=rgn_top STAGE=cts DATABASE=$(TREE_TRACE)/$(1)/rgn_top/cts/tree.odb \
	  CORNERS="slow typ" SDC=$(SDC_rgn_top) CLOCK=core_clk OUT=$(TREE_TRACE)/$(1)/network \
	  $(call layout_check,scripts/clock_network.tcl) > $(TREE_TRACE)/$(1)/network.log 2>&1
endef
$(foreach r,$(TREE_TRACE_RUNS),$(eval $(call tree_trace_run,$(word 1,$(subst :, ,$(r))),$(word 2,$(subst :, ,$(r))),$(word 3,$(subst :, ,$(r))),$(word 4,$(subst :, ,$(r))))))

TREE_TRACE_NAMES := $(foreach r,$(TREE_TRACE_RUNS),$(word 1,$(subst :, ,$(r))))
TREE_TRACE_POWER := $(R23)/power

.PHONY: tree-trace tree-trace-fails
tree-trace: $(foreach n,$(TREE_TRACE_NAMES),$(TREE_TRACE)/$(n)/network/figures.txt)
	@python3 scripts/tree_estimate.py --base $(TREE_TRACE)/r23/network \
	  --instances $(TREE_TRACE_POWER)/rgn_top-func/power/instances.tsv $(TREE_TRACE_POWER)/rgn_top-bist/power/instances.tsv \
	  $(foreach n,$(TREE_TRACE_NAMES),--run $(n)=$(TREE_TRACE)/$(n)/network) | tee $(TREE_TRACE)/table.txt

# the estimate must stop on a power table that is not the base's layout's (release 2.1's)
tree-trace-fails: $(TREE_TRACE)/r23/network/figures.txt
	@if python3 scripts/tree_estimate.py --base $(TREE_TRACE)/r23/network \
	  --instances $(R21)/power/rgn_top-func/power/instances.tsv $(R21)/power/rgn_top-bist/power/instances.tsv \
	  --run r23=$(TREE_TRACE)/r23/network > $(TREE_TRACE)/fails.log 2>&1; then \
	  echo "FAIL the estimate passed with release 2.1's power tables"; exit 1; \
	elif grep -q "^FAIL .*no power for" $(TREE_TRACE)/fails.log; then echo "ok   $$(cat $(TREE_TRACE)/fails.log)"; \
	else echo "FAIL the estimate stopped, but not on the unmatched cells: $$(cat $(TREE_TRACE)/fails.log)"; exit 1; fi

BOUNDARY := $(BUILD)/boundary
BOUNDARY_MODES ?= func bist shift
BOUNDARY_CORNERS ?= slow fast
BOUNDARY_JOBS ?= 4
BOUNDARY_LIMIT ?= 0.020
BOUNDARY_PINS ?=

# routed netlists, the sign-off run's parasitics and the partition's timing views
BOUNDARY_NETLIST_rgn_top ?= $(BUILD)/rgn_top/final/rgn_top.v
BOUNDARY_NETLIST_rgn_path ?= $(BUILD)/rgn_path/final/rgn_path.v
BOUNDARY_SPEF_rgn_top_slow ?= $(BUILD)/rgn_top/final/rgn_top_slow.spef
BOUNDARY_SPEF_rgn_top_fast ?= $(BUILD)/rgn_top/final/rgn_top_fast.spef
BOUNDARY_SPEF_rgn_path_slow ?= $(BUILD)/rgn_path/final/rgn_path_slow.spef
BOUNDARY_SPEF_rgn_path_fast ?= $(BUILD)/rgn_path/final/rgn_path_fast.spef
BOUNDARY_VIEW_slow ?= $(BUILD)/rgn_path/views/rgn_path_slow_1p08V_125C.lib
BOUNDARY_VIEW_fast ?= $(BUILD)/rgn_path/views/rgn_path_fast_1p32V_m40C.lib
BOUNDARY_SDC_func ?= sdc/rgn_top_func.sdc
BOUNDARY_SDC_bist ?= sdc/rgn_top_bist.sdc
BOUNDARY_SDC_shift ?= sdc/rgn_top_shift.sdc

# the routed partition, for a view written wrongly
BOUNDARY_DATABASE ?= $(BUILD)/rgn_path/final/rgn_path.odb

BOUNDARY_RUNS = $(foreach m,$(BOUNDARY_MODES),$(foreach c,$(BOUNDARY_CORNERS),$(m)_$(c)))
BOUNDARY_TABLE_HEAD := mode  corner check  pins uncon ports clock optimist at                       pessimist at                       misses

# one timing session: view or flat, then mode_corner
boundary_session = mode=$(firstword $(subst _, ,$(2))); corner=$(lastword $(subst _, ,$(2))); \
  SIDE=$(1) MODE=$$mode CORNER=$$corner OUT=$(BOUNDARY)/$(1)/$(2) \
  TOP_NETLIST=$(BOUNDARY_NETLIST_rgn_top) PARTITION_NETLIST=$(BOUNDARY_NETLIST_rgn_path) \
  TOP_SPEF=$(BOUNDARY_SPEF_rgn_top_$(lastword $(subst _, ,$(2)))) \
  PARTITION_SPEF=$(BOUNDARY_SPEF_rgn_path_$(lastword $(subst _, ,$(2)))) \
  VIEW=$(BOUNDARY_VIEW_$(lastword $(subst _, ,$(2)))) SDC=$(BOUNDARY_SDC_$(firstword $(subst _, ,$(2)))) \
  VIEW_TABLE=$(BOUNDARY)/view/$(2)/pins.txt OPTIMISM_LIMIT=$(BOUNDARY_LIMIT) PATH_PINS="$(BOUNDARY_PINS)" \
  $(call layout_check,scripts/boundary_timing.tcl) > $(BOUNDARY)/$(1)/$(2).log 2>&1

$(BOUNDARY)/view/%.done: FORCE
	@mkdir -p $(@D); rm -f $@; $(call boundary_session,view,$*) && touch $@

# the flat session compares its slacks with the view session's
$(BOUNDARY)/flat/%.done: $(BOUNDARY)/view/%.done FORCE
	@mkdir -p $(@D); rm -f $@; $(call boundary_session,flat,$*) && touch $@

.PHONY: boundary-timing boundary-timing-fails

# every partition pin in every mode at both corners, the top with the views against the flat layout
boundary-timing:
	@mkdir -p $(BOUNDARY); start=$$(date +%s); \
	rm -rf $(foreach r,$(BOUNDARY_RUNS),$(BOUNDARY)/view/$(r) $(BOUNDARY)/flat/$(r)); \
	$(MAKE) --no-print-directory -k -j $(BOUNDARY_JOBS) $(foreach r,$(BOUNDARY_RUNS),$(BOUNDARY)/flat/$(r).done) \
	  > $(BOUNDARY)/sessions.log 2>&1; status=$$?; \
	{ echo "$(BOUNDARY_TABLE_HEAD)"; for run in $(BOUNDARY_RUNS); do \
	  cat $(BOUNDARY)/flat/$$run/summary.txt 2>/dev/null || echo "$$run no result, see $(BOUNDARY)/*/$$run.log"; \
	done; } > $(BOUNDARY)/boundary_timing.txt; \
	cat $(BOUNDARY)/boundary_timing.txt; \
	grep -h -o 'boundary timing: .*' $(BOUNDARY)/view/*.log $(BOUNDARY)/flat/*.log 2>/dev/null; \
	echo "$$(( $$(date +%s) - start )) s, tables in $(BOUNDARY)/flat/MODE_CORNER/{setup,hold}.txt"; \
	exit $$status

# each bad input must fail its run with the message that names the fault
boundary_expect_failure = rm -rf $(BOUNDARY)/bad/$(1); mkdir -p $(BOUNDARY)/bad/$(1); \
	if $(MAKE) --no-print-directory boundary-timing BOUNDARY=$(BOUNDARY)/bad/$(1) $(2) \
	  > $(BOUNDARY)/bad/$(1).log 2>&1; then \
	  echo "FAIL $(1): the run passed"; status=1; \
	elif ! grep -q "$(3)" $(BOUNDARY)/bad/$(1)/*/*.log; then \
	  echo "FAIL $(1): the run failed without the message '$(3)'"; status=1; \
	else echo "ok   $(1): $$(grep -h -m1 -o 'boundary timing: .*' $(BOUNDARY)/bad/$(1)/*/*.log | head -1 | cut -c1-300)"; fi

boundary-timing-fails:
	@mkdir -p $(BOUNDARY)/bad/slow_parasitics/rgn_path/final; status=0; \
	ln -sf $(abspath $(BOUNDARY_DATABASE)) $(BOUNDARY)/bad/slow_parasitics/rgn_path/final/rgn_path.odb; \
	ln -sf $(abspath $(BOUNDARY_SPEF_rgn_path_slow)) $(BOUNDARY)/bad/slow_parasitics/rgn_path/final/rgn_path_fast.spef; \
	rm -rf $(BOUNDARY)/bad/slow_parasitics/rgn_path/views; \
	LEVEL=rgn_path SDC=$(SDC_rgn_path) CORNER=fast BUILD=$(BOUNDARY)/bad/slow_parasitics \
	  $(call layout_check,flow/common/views.tcl) > $(BOUNDARY)/bad/slow_parasitics/view.log 2>&1 \
	  || { echo "FAIL fast_view_from_slow_parasitics: the view was not written"; status=1; }; \
	awk '/^    pin\("chip_valid"\)/ { pin = 1 } \
	  pin && /timing\(\)/ { skip = 1 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	  pin && /^    \}/ { pin = 0 } { print }' $(BOUNDARY_VIEW_slow) > $(BOUNDARY)/bad/no_arcs.lib; \
	$(call boundary_expect_failure,slow_view_at_fast,\
	  BOUNDARY_MODES=func BOUNDARY_CORNERS=fast BOUNDARY_VIEW_fast=$(BOUNDARY_VIEW_slow),ns optimistic); \
	$(call boundary_expect_failure,fast_view_from_slow_parasitics,\
	  BOUNDARY_MODES=func BOUNDARY_CORNERS=fast \
	  BOUNDARY_VIEW_fast=$(BOUNDARY)/bad/slow_parasitics/rgn_path/views/rgn_path_fast_1p32V_m40C.lib,ns optimistic); \
	$(call boundary_expect_failure,pin_without_arcs,\
	  BOUNDARY_MODES=func BOUNDARY_CORNERS=slow BOUNDARY_VIEW_slow=$(BOUNDARY)/bad/no_arcs.lib,session only); \
	$(call boundary_expect_failure,missing_spef,\
	  BOUNDARY_MODES=func BOUNDARY_CORNERS=slow BOUNDARY_SPEF_rgn_path_slow=$(BOUNDARY)/bad/none.spef,is missing); \
	exit $$status

.PRECIOUS: $(BOUNDARY)/view/%.done $(BOUNDARY)/flat/%.done

MACRO_LEAD := $(BUILD)/macro_lead
MACRO_LEAD_LAYOUTS ?= $(BUILD)
MACRO_LEAD_LEVELS ?= rgn_path rgn_top
MACRO_LEAD_CORNERS ?= slow fast
MACRO_COUNT_rgn_path ?= 5
MACRO_COUNT_rgn_top ?= 4
space := $(subst ,, )

# lowest and highest lead of a macro clock pin over its registers at each corner, in ns, as the
# timing plan derives them (Memory paths)
MACRO_LEAD_BAND_slow ?= 0.18 1.7
MACRO_LEAD_BAND_fast ?= -3.7 1.7

# one session: level, corner, macro count and band, as shell words
macro_lead_session = mkdir -p $(MACRO_LEAD)/$(1)_$(2) && rm -f $(MACRO_LEAD)/$(1)_$(2)/*.txt && \
  BUILD=$(MACRO_LEAD_LAYOUTS) LEVEL=$(1) CORNER=$(2) OUT=$(MACRO_LEAD)/$(1)_$(2) MACRO_COUNT=$(3) \
  LEAD_LOW=$(firstword $(4)) LEAD_HIGH=$(lastword $(4)) \
  $(call layout_check,scripts/macro_lead.tcl) > $(MACRO_LEAD)/$(1)_$(2).log 2>&1

.PHONY: macro-lead macro-lead-fails

# every macro clock pin of both levels at both corners against the band, on the routed layouts
# and their extracted parasitics
macro-lead:
	@mkdir -p $(MACRO_LEAD); status=0; table=$(MACRO_LEAD)/macro_lead.txt; \
	echo "layouts $(MACRO_LEAD_LAYOUTS), band slow $(MACRO_LEAD_BAND_slow), fast $(MACRO_LEAD_BAND_fast) ns" > $$table.new; \
	for level_count in $(foreach l,$(MACRO_LEAD_LEVELS),$(l):$(MACRO_COUNT_$(l))); do \
	for corner_band in $(foreach c,$(MACRO_LEAD_CORNERS),$(c):$(subst $(space),:,$(strip $(MACRO_LEAD_BAND_$(c))))); do \
	  level=$${level_count%%:*}; count=$${level_count#*:}; corner=$${corner_band%%:*}; \
	  low=$$(echo $$corner_band | cut -d: -f2 -s); high=$$(echo $$corner_band | cut -d: -f3 -s); \
	  start=$$(date +%s); \
	  if [ -z "$$low" ] || [ -z "$$high" ]; then echo "FAIL no band for $$corner" >> $$table.new; status=1; continue; fi; \
	  $(call macro_lead_session,$${level},$${corner},$${count},$${low} $${high}) || status=1; \
	  echo "$$level $$corner: $$(( $$(date +%s) - start )) s, log $(MACRO_LEAD)/$${level}_$$corner.log"; \
	  { echo; tail -n +2 $(MACRO_LEAD)/$${level}_$$corner/leads.txt 2>/dev/null \
	    || echo "$$level $$corner no result, see its log"; } >> $$table.new; \
	  grep -h '^FAIL' $(MACRO_LEAD)/$${level}_$$corner/failures.txt >> $$table.new 2>/dev/null; \
	  grep -h -o 'macro lead: .*' $(MACRO_LEAD)/$${level}_$$corner.log >> $$table.new \
	    || echo "$$level $$corner: the session left no verdict" >> $$table.new; \
	done; done; \
	mv $$table.new $$table; cat $$table; \
	if [ $$status -ne 0 ]; then echo "FAIL macro lead, see $$table"; fi; exit $$status

# each bad input must fail its run with the message that names the fault
macro_lead_expect_failure = rm -rf $(MACRO_LEAD)/bad/$(1); mkdir -p $(MACRO_LEAD)/bad/$(1); \
	if $(MAKE) --no-print-directory macro-lead MACRO_LEAD=$(MACRO_LEAD)/bad/$(1) $(2) \
	  > $(MACRO_LEAD)/bad/$(1)/make.log 2>&1; then \
	  echo "FAIL $(1): the run passed"; status=1; \
	elif ! grep -q "$(3)" $(MACRO_LEAD)/bad/$(1)/*.log; then \
	  echo "FAIL $(1): the run failed without the message '$(3)'"; status=1; \
	else echo "ok   $(1): $$(grep -h -m1 "$(3)" $(MACRO_LEAD)/bad/$(1)/*.log | head -1 | sed 's/^.*macro lead: //' | cut -c1-200)"; fi;

# a narrower band at each side, a missing layout, a missing or foreign SPEF, a SPEF without one
# clock leaf and a macro count that the level does not hold
macro-lead-fails:
	@mkdir -p $(MACRO_LEAD)/bad/no_spef/rgn_path/final; status=0; \
	ln -sfn $(abspath $(MACRO_LEAD_LAYOUTS))/rgn_path/final/rgn_path.odb $(MACRO_LEAD)/bad/no_spef/rgn_path/final/rgn_path.odb; \
	mkdir -p $(MACRO_LEAD)/bad/top_spef/rgn_path/final; \
	ln -sfn $(abspath $(MACRO_LEAD_LAYOUTS))/rgn_path/final/rgn_path.odb $(MACRO_LEAD)/bad/top_spef/rgn_path/final/rgn_path.odb; \
	ln -sfn $(abspath $(MACRO_LEAD_LAYOUTS))/rgn_top/final/rgn_top_slow.spef $(MACRO_LEAD)/bad/top_spef/rgn_path/final/rgn_path_slow.spef; \
	$(call macro_lead_expect_failure,low_side,\
	  MACRO_LEAD_LEVELS=rgn_path MACRO_LEAD_CORNERS=slow MACRO_LEAD_BAND_slow="0.30 1.7",fall outside) \
	$(call macro_lead_expect_failure,high_side,\
	  MACRO_LEAD_LEVELS=rgn_top MACRO_LEAD_CORNERS=fast MACRO_LEAD_BAND_fast="-3.7 0.15",fall outside) \
	$(call macro_lead_expect_failure,missing_layout,\
	  MACRO_LEAD_LEVELS=rgn_path MACRO_LEAD_CORNERS=slow MACRO_LEAD_LAYOUTS=$(MACRO_LEAD)/bad/none,is missing) \
	$(call macro_lead_expect_failure,missing_spef,\
	  MACRO_LEAD_LEVELS=rgn_path MACRO_LEAD_CORNERS=slow MACRO_LEAD_LAYOUTS=$(MACRO_LEAD)/bad/no_spef,is missing) \
	$(call macro_lead_expect_failure,top_spef_for_partition,\
	  MACRO_LEAD_LEVELS=rgn_path MACRO_LEAD_CORNERS=slow MACRO_LEAD_LAYOUTS=$(MACRO_LEAD)/bad/top_spef,does not fit) \
	mkdir -p $(MACRO_LEAD)/bad/clock_net/rgn_path/final; \
	ln -sfn $(abspath $(MACRO_LEAD_LAYOUTS))/rgn_path/final/rgn_path.odb $(MACRO_LEAD)/bad/clock_net/rgn_path/final/rgn_path.odb; \
	awk 'FNR == NR { if (!leaf && $$2 ~ /^clknet_leaf_/) leaf = $$1; next } \
	  $$1 == "*D_NET" && $$2 == leaf { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(MACRO_LEAD_LAYOUTS)/rgn_path/final/rgn_path_slow.spef $(MACRO_LEAD_LAYOUTS)/rgn_path/final/rgn_path_slow.spef \
	  > $(MACRO_LEAD)/bad/clock_net/rgn_path/final/rgn_path_slow.spef; \
	$(call macro_lead_expect_failure,dropped_clock_net,\
	  MACRO_LEAD_LEVELS=rgn_path MACRO_LEAD_CORNERS=slow MACRO_LEAD_LAYOUTS=$(MACRO_LEAD)/bad/clock_net,no parasitics) \
	$(call macro_lead_expect_failure,macro_count,\
	  MACRO_LEAD_LEVELS=rgn_path MACRO_LEAD_CORNERS=slow MACRO_COUNT_rgn_path=6,holds 5 macros) \
	$(call macro_lead_expect_failure,no_band,\
	  MACRO_LEAD_LEVELS=rgn_path MACRO_LEAD_CORNERS=slow MACRO_LEAD_BAND_slow=,no band) \
	exit $$status

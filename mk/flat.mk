FLAT := $(BUILD)/flat
FLAT_STAGE ?= final
FLAT_MODES ?= func bist shift
FLAT_CORNERS ?= slow fast
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated
FLAT_CHECKS ?= timing clocks
SRAM_MARGIN ?= 0.325
TIMING_MARGIN ?= 0.0
READ_REGISTERS ?= read_data*
FLAT_TABLE_HEAD := mode   corner setup_wns  setup_tns failing  hold_wns   hold_tns failing

# one timing session: scope (flat, rgn_top or rgn_path), mode, corner, checks
flat_session = mkdir -p $(FLAT)/$(1)/$(2)_$(3) && rm -f $(FLAT)/$(1)/$(2)_$(3)/summary.txt $(FLAT)/$(1)/$(2)_$(3)/clock*.txt && \
  SCOPE=$(1) MODE=$(2) CORNER=$(3) CHECKS="$(4)" STAGE=$(FLAT_STAGE) OUT=$(FLAT)/$(1)/$(2)_$(3) \
  PARASITICS=$(FLAT_PARASITICS) CLOCKS=$(FLAT_CLOCKS) SRAM_MARGIN=$(SRAM_MARGIN) TIMING_MARGIN=$(TIMING_MARGIN) \
  READ_REGISTERS='$(READ_REGISTERS)' $(call layout_check,scripts/flat_timing.tcl) > $(FLAT)/$(1)/$(2)_$(3).log 2>&1

.PHONY: flat-timing sram-slack flat-timing-fails sram-slack-fails

# both levels flat in every mode at both corners, failing on any negative slack, and the
# clock arrival at every sink of both levels with the lead of each macro over its read registers
flat-timing:
	@mkdir -p $(FLAT); status=0; rows=$(FLAT)/flat_timing.txt; \
	echo "stage $(FLAT_STAGE), parasitics $(FLAT_PARASITICS), $(FLAT_CLOCKS) clocks" > $$rows.new; \
	echo "$(FLAT_TABLE_HEAD)" >> $$rows.new; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  start=$$(date +%s); \
	  $(call flat_session,flat,$${mode},$${corner},$(FLAT_CHECKS)) || status=1; \
	  echo "flat $$mode $$corner: $$(( $$(date +%s) - start )) s, log $(FLAT)/flat/$${mode}_$$corner.log" \
	    | tee -a $(FLAT)/times.txt; \
	  cat $(FLAT)/flat/$${mode}_$$corner/summary.txt >> $$rows.new 2>/dev/null \
	    || echo "$$mode $$corner no result, see its log" >> $$rows.new; \
	done; done; \
	mv $$rows.new $$rows; cat $$rows; \
	if echo "$(FLAT_CHECKS)" | grep -qw clocks; then \
	  clocks=$(FLAT)/flat_clocks.txt; \
	  echo "late arrival of each clock's rising edge in ns, stage $(FLAT_STAGE), parasitics $(FLAT_PARASITICS)" > $$clocks.new; \
	  for table in clock_groups clock_leads; do \
	    echo >> $$clocks.new; first=1; \
	    for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	      file=$(FLAT)/flat/$${mode}_$$corner/$$table.txt; \
	      if [ ! -s $$file ]; then echo "$$mode $$corner no result, see its log" >> $$clocks.new; status=1; continue; fi; \
	      if [ $$first = 1 ]; then head -1 $$file >> $$clocks.new; first=0; fi; \
	      tail -n +2 $$file >> $$clocks.new; \
	    done; done; \
	  done; \
	  mv $$clocks.new $$clocks; cat $$clocks; \
	fi; \
	exit $$status

# setup slack at every macro at the slow corner in func and bist, flat and at each level on
# its own, and for the partition's macros the release of core_rst_n into their enables. That
# path's budget from the partition's pin is its delay and its slack less the margin, which takes
# the enables' setup from the macro's Liberty at the path's own slew; the plan's nominal budget
# of 6.510 - 0.195 - 0.97 - 3.0 - 0.325 = 2.02 ns less the lead of the macro clock, with the
# plan's setup of 0.97 ns, is listed beside it. From release 2.1 on the path must exist
# (RESET_ENABLE_PATH=1)
SRAM_SCOPES ?= flat rgn_path rgn_top
SRAM_MODES ?= func bist
RESET_ENABLE_BUDGET ?= 2.02
RESET_ENABLE_PATH ?= 0

sram-slack:
	@mkdir -p $(FLAT); status=0; rows=$(FLAT)/sram_slack.txt; logs=; \
	export RESET_ENABLE_BUDGET=$(RESET_ENABLE_BUDGET) RESET_ENABLE_PATH=$(RESET_ENABLE_PATH); \
	{ echo "setup slack in ns at the slow corner, stage $(FLAT_STAGE), parasitics $(FLAT_PARASITICS), margin $(SRAM_MARGIN) ns"; \
	  echo "reset is the release of core_rst_n (its rising edge alone) into the enables, and delay runs from the partition's pin"; \
	  echo "budget is the delay and the reset slack less the margin, with the enables' setup of the macro's Liberty at the path's slew"; \
	  echo "plan is $(RESET_ENABLE_BUDGET) ns less the lead of the macro clock over the mean late clock of the partition's registers"; \
	  echo; } > $$rows.new; \
	for scope in $(SRAM_SCOPES); do for mode in $(SRAM_MODES); do \
	  start=$$(date +%s); rm -f $(FLAT)/$$scope/$${mode}_slow/sram.txt; \
	  $(call flat_session,$${scope},$${mode},slow,sram) || status=1; \
	  echo "$$scope $$mode slow: $$(( $$(date +%s) - start )) s, log $(FLAT)/$$scope/$${mode}_slow.log" \
	    | tee -a $(FLAT)/times.txt; \
	  logs="$$logs $(FLAT)/$$scope/$${mode}_slow.log"; \
	  { echo "$$scope $$mode"; cat $(FLAT)/$$scope/$${mode}_slow/sram.txt 2>/dev/null || echo "no result, see its log"; echo; } \
	    >> $$rows.new; \
	done; done; \
	mv $$rows.new $$rows; cat $$rows; \
	if [ $$status -ne 0 ]; then awk 'FNR == 1 { count = split(FILENAME, part, "/"); name = part[count - 1] " " part[count] } \
	  /^flat timing: / { listed[FILENAME, $$0] = 1; print name ": " $$0 } \
	  /^Error/ { text = $$0; sub(/^Error: [^ ]* [0-9]* /, "", text); if (!((FILENAME, text) in listed)) print name ": " text }' \
	  $$logs; fi; exit $$status

# each bad input must fail its run with the message that names the fault
flat_expect_failure = rm -rf $(FLAT)/bad/$(1); mkdir -p $(FLAT)/bad/$(1); \
	if $(2) FLAT=$(FLAT)/bad/$(1) > $(FLAT)/bad/$(1)/make.log 2>&1; then \
	  echo "FAIL $(1): the run passed"; status=1; \
	elif ! grep -q "$(3)" $(FLAT)/bad/$(1)/*/*.log; then \
	  echo "FAIL $(1): the run failed without the message '$(3)'"; status=1; \
	else echo "ok   $(1): $$(grep -h -m1 -o 'flat timing: .*' $(FLAT)/bad/$(1)/*/*.log | head -1)"; fi

FLAT_PARTITION_SPEF = $(or $(FLAT_SPEF_rgn_path),$(BUILD)/rgn_path/$(FLAT_STAGE)/rgn_path_slow.spef)
FLAT_TOP_SPEF = $(or $(FLAT_SPEF_rgn_top),$(BUILD)/rgn_top/$(FLAT_STAGE)/rgn_top_slow.spef)
FLAT_PARTITION_NETLIST = $(or $(FLAT_NETLIST_rgn_path),$(BUILD)/rgn_path/$(FLAT_STAGE)/rgn_path.v)

# odd_inverter makes one inverter before a read register a buffer, and runs without parasitics
# because the SPEF still names that output Y
flat-timing-fails:
	@mkdir -p $(FLAT)/bad; status=0; \
	head -c 1000000 $(FLAT_PARTITION_SPEF) > $(FLAT)/bad/cut.spef; \
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(FLAT_PARTITION_SPEF) > $(FLAT)/bad/dropped_net.spef; \
	awk 'FNR == NR { if (/^\*D_NET/) last = FNR; next } FNR == last { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(FLAT_PARTITION_SPEF) $(FLAT_PARTITION_SPEF) > $(FLAT)/bad/dropped_internal_net.spef; \
	sed '0,/^\*I \([^ ]*\):[A-Z0-9]* I /s//*I \1:ABSENT I /' $(FLAT_PARTITION_SPEF) > $(FLAT)/bad/absent_pin.spef; \
	sed '0,/sg13g2_buf_1 /s//sg13g2_absent_1 /' $(FLAT_PARTITION_NETLIST) > $(FLAT)/bad/absent_cell.v; \
	awk 'BEGIN { RS = ";" } \
	  FNR == NR { if ($$0 ~ /sg13g2_sdf[a-z0-9_]* [^ ]*read_data\[/ && match($$0, /\.D\([^)]*\)/)) \
	    reads[substr($$0, RSTART + 3, RLENGTH - 4)] = 1; next } \
	  !done && $$0 ~ /sg13g2_inv_1 / && match($$0, /\.Y\([^)]*\)/) && substr($$0, RSTART + 3, RLENGTH - 4) in reads { \
	    sub(/sg13g2_inv_1/, "sg13g2_buf_1"); sub(/\.Y\(/, ".X("); done = 1 } \
	  { printf "%s%s", (FNR > 1 ? ";" : ""), $$0 }' \
	  $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_NETLIST) > $(FLAT)/bad/odd_inverter.v; \
	{ cat sdc/rgn_top_func.sdc; echo "set_false_path -to [get_ports absent_port]"; } > $(FLAT)/bad/stray.sdc; \
	{ cat sdc/rgn_top_func.sdc; echo "create_clock -name test_clk -period 40.000 [get_ports test_clk]"; } \
	  > $(FLAT)/bad/test_clock.sdc; \
	$(call flat_expect_failure,missing_spef,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SPEF_rgn_path=$(FLAT)/bad/none.spef,is missing); \
	$(call flat_expect_failure,top_spef_for_partition,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SPEF_rgn_path=$(FLAT_TOP_SPEF),does not read\|lack parasitics); \
	$(call flat_expect_failure,cut_spef,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SPEF_rgn_path=$(FLAT)/bad/cut.spef,does not read); \
	$(call flat_expect_failure,dropped_net,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SPEF_rgn_path=$(FLAT)/bad/dropped_net.spef,lack parasitics); \
	$(call flat_expect_failure,dropped_internal_net,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SPEF_rgn_path=$(FLAT)/bad/dropped_internal_net.spef,lack parasitics); \
	$(call flat_expect_failure,absent_pin,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SPEF_rgn_path=$(FLAT)/bad/absent_pin.spef,does not fit); \
	$(call flat_expect_failure,stray_constraint,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SDC_rgn_top=$(FLAT)/bad/stray.sdc,do not read cleanly); \
	$(call flat_expect_failure,absent_cell,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_NETLIST_rgn_path=$(FLAT)/bad/absent_cell.v,does not link); \
	$(call flat_expect_failure,timing_margin,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  TIMING_MARGIN=10,misses a slack); \
	$(call flat_expect_failure,clock_without_sinks,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SDC_rgn_top=$(FLAT)/bad/test_clock.sdc,reaches no sink); \
	$(call flat_expect_failure,read_registers,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  READ_REGISTERS='absent_data*',has no read registers); \
	$(call flat_expect_failure,read_register_names,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  READ_REGISTERS='read_data?0?*',by name (1) differ); \
	$(call flat_expect_failure,odd_inverter,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_NETLIST_rgn_path=$(FLAT)/bad/odd_inverter.v FLAT_PARASITICS=none FLAT_CHECKS=clocks,\
	  behind an odd number of inverters); \
	exit $$status

# as flat_expect_failure, but naming the message that was found, since one bad margin trips
# several of these checks at once
sram_expect_failure = rm -rf $(FLAT)/bad/$(1); mkdir -p $(FLAT)/bad/$(1); \
	if $(2) FLAT=$(FLAT)/bad/$(1) > $(FLAT)/bad/$(1)/make.log 2>&1; then \
	  echo "FAIL $(1): the run passed"; status=1; \
	elif ! grep -q "$(3)" $(FLAT)/bad/$(1)/*/*.log; then \
	  echo "FAIL $(1): the run failed without the message '$(3)'"; status=1; \
	else echo "ok   $(1): $$(grep -h -m1 "$(3)" $(FLAT)/bad/$(1)/*/*.log | head -1)"; fi

# the reset cases take the partition alone in func; where the path must exist, one of them
# cuts it by tying the input of u_macro_reset high, without parasitics because the SPEF still
# names that pin on the reset net
sram-slack-fails:
	@mkdir -p $(FLAT)/bad; status=0; \
	$(call sram_expect_failure,sram_margin,\
	  $(MAKE) --no-print-directory sram-slack SRAM_MARGIN=10,ns of setup slack:); \
	if [ "$(RESET_ENABLE_PATH)" = 1 ]; then \
	  sed 's/^\( *sg13g2_buf_[0-9]* u_macro_reset (.*\.A(\)core_rst_n)/\11'"'"'b1)/' $(FLAT_PARTITION_NETLIST) \
	    > $(FLAT)/bad/cut_reset.v; \
	  $(call sram_expect_failure,reset_margin,\
	    $(MAKE) --no-print-directory sram-slack SRAM_SCOPES=rgn_path SRAM_MODES=func SRAM_MARGIN=10,\
	    of setup slack from core_rst_n); \
	  $(call sram_expect_failure,reset_budget,\
	    $(MAKE) --no-print-directory sram-slack SRAM_SCOPES=rgn_path SRAM_MODES=func SRAM_MARGIN=0.6,\
	    than their budget); \
	  $(call sram_expect_failure,cut_reset,\
	    $(MAKE) --no-print-directory sram-slack SRAM_SCOPES=rgn_path SRAM_MODES=func FLAT_PARASITICS=none \
	    FLAT_NETLIST_rgn_path=$(FLAT)/bad/cut_reset.v,no path from core_rst_n); \
	else \
	  $(call sram_expect_failure,reset_required,\
	    $(MAKE) --no-print-directory sram-slack SRAM_SCOPES=rgn_path SRAM_MODES=func RESET_ENABLE_PATH=1,\
	    no path from core_rst_n); \
	fi; \
	exit $$status

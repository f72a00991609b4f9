# the port-level tests of the repairs of releases 2.2 and 2.3, beside the locked testbench
EDGE_CASES := $(BUILD)/edge_cases
EDGE_CELLS := $(KIT)/sg13g2_stdcell/verilog
EDGE_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
EDGE_BENCH := tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  tb_edges/rgn_edges_tb.sv
EDGE_TESTS_2_2 := relock_in_interval switch_on_weight fabric_reset_write fabric_reset_bist core_reset_in_march
EDGE_TESTS_2_3 := relock_after_stop relock_after_long_stop
EDGE_TESTS := $(EDGE_TESTS_2_2) $(EDGE_TESTS_2_3)
EDGE_FAULT := +fault=dut.u_path2.u_ctx_est_curr:stuck:77:9:1

# the RTL that must pass, release 2.1's, on which every test of release 2.2 must fail, and
# release 2.2's, on which relock_after_stop must fail. relock_after_long_stop passes on both: the
# word store of release 2.2 overflows in it, but no checked output shows that
EDGE_RTL ?= rtl
EDGE_FAILS_RTL ?= $(R21_SRC)/rtl
EDGE_FAILS_2_2_RTL ?= $(R22_SRC)/rtl
EDGE_FAILS_2_3 := relock_after_stop

# the message that each test must print on the release before its own, and a second one where it
# has two
EDGE_EXPECT_relock_in_interval := dut locked on the slot start of sample [0-9]+, [0-9]+ cycles after cycle 0 of the interval that the unlock cut
EDGE_SECOND_relock_in_interval := dut carries no regenerated signal after the later lock
EDGE_EXPECT_switch_on_weight := phase word of context 95 is [0-9a-f]+ .* at its first visit after the switch-on, expected 0
EDGE_EXPECT_fabric_reset_write := STATUS.locked after the fabric reset: 0018 reads 00000003
EDGE_SECOND_fabric_reset_write := chip_ready is still 1 after the fabric reset
EDGE_EXPECT_fabric_reset_bist := run that ended in the fabric reset, BIST done: 0010 still reads 00000000
EDGE_SECOND_fabric_reset_bist := run that ended after the fabric reset, BIST done: 0010 still reads 00000000
EDGE_EXPECT_core_reset_in_march := core reset 30 cycles after BIST_START: [0-9]+ macro ports saw an access next to a change of BIST_EN
EDGE_EXPECT_relock_after_stop := output of sample [0-9]+ is [0-9a-f]+, expected [0-9a-f]+
EDGE_SECOND_relock_after_stop := after the relock, samples [0-9]+ to [0-9]+: [0-9]+ outputs checked, [0-9]+ with a regenerated signal, [1-9][0-9]* differ

edge_plusargs = +test=$(1) $(if $(filter fabric_reset_bist,$(1)),$(EDGE_FAULT))

# file list of one RTL folder: run folder, RTL folder
edge_files = mkdir -p $(1) && printf '%s\n' '-timescale 1ns/1ps' '-v $(EDGE_CELLS)/sg13g2_udp.v' \
  '-v $(EDGE_CELLS)/sg13g2_stdcell.v' $(patsubst rtl/%,$(2)/%,$(EDGE_RTL_FILES)) $(EDGE_BENCH) > $(1)/files.f;

# one test: folder, test; it passes on exit 0 with BENCH PASS as the bench's last verdict, since
# the simulator may print its warnings after it
edge_run = start=$$(date +%s.%N); \
  $(call four_state_run,$(1)/files.f,rgn_edges_tb,$(call edge_plusargs,$(2))) > $(1)/$(2).log 2>&1; code=$$?; \
  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/$(2).log | tail -1); passed=0; \
  if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$(2).log; then passed=1; fi;

edge_pass = $(call edge_run,$(1),$(2)) \
  if [ $$passed = 1 ]; then echo "ok   $(2) ($$seconds s)"; \
  else echo "FAIL $(2) ($$seconds s), log $(1)/$(2).log"; grep -h -m6 '^ERROR cycle' $(1)/$(2).log | sed 's/^/   | /'; \
  echo "   | $$(grep -c -E '^ERROR|^%Error' $(1)/$(2).log) error lines, exit $$code"; status=1; fi;

# an expected failure for the test's own reason: folder, test, message, second message; a failed
# stimulus check does not count
edge_expect = $(call edge_run,$(1),$(2)) \
  if [ $$passed = 1 ]; then echo "FAIL $(notdir $(1))/$(2): the bench passed ($$seconds s)"; status=1; \
  elif [ "$$last" != "BENCH FAIL" ]; then echo "FAIL $(notdir $(1))/$(2): the run ended without BENCH FAIL ($$seconds s)"; status=1; \
  elif grep -q 'stimulus:' $(1)/$(2).log; then echo "FAIL $(notdir $(1))/$(2): $$(grep -h -m1 'stimulus:' $(1)/$(2).log)"; status=1; \
  elif ! grep -q -E '$(3)' $(1)/$(2).log; then echo "FAIL $(notdir $(1))/$(2): no message '$(3)'"; status=1; \
  $(if $(4),elif ! grep -q -E '$(4)' $(1)/$(2).log; then echo "FAIL $(notdir $(1))/$(2): no message '$(4)'"; status=1;) \
  else echo "ok   $(notdir $(1))/$(2) ($$seconds s): $$(grep -h -m1 -E '$(3)' $(1)/$(2).log)"; \
  $(if $(4),echo "     $$(grep -h -m1 -E '$(4)' $(1)/$(2).log)";) fi;

# Release 2.1's registers with a done rise that skips the settle cycles take again a result that
# was read before a fabric reset, and only the last part of fabric_reset_bist catches that.
EDGE_RETAKE := $(EDGE_CASES)/retake
EDGE_RETAKE_EDIT := s/^\( *assign done_rise = \)settle == 2'd3 && /\1/

edge_retake = rm -rf $(EDGE_RETAKE)/rtl && mkdir -p $(EDGE_RETAKE)/rtl && cp $(EDGE_FAILS_RTL)/*.sv $(EDGE_RETAKE)/rtl/ && \
  sed -i -e "$(EDGE_RETAKE_EDIT)" $(EDGE_RETAKE)/rtl/rgn_top_registers.sv; \
  changed=$$(diff $(EDGE_FAILS_RTL)/rgn_top_registers.sv $(EDGE_RETAKE)/rtl/rgn_top_registers.sv | grep -c '^>'); \
  if [ "$$changed" != 1 ]; then echo "FAIL retake: the edit of rgn_top_registers.sv changed $$changed lines, not 1"; status=1; \
  else $(call edge_files,$(EDGE_RETAKE),$(EDGE_RETAKE)/rtl) \
  $(call edge_expect,$(EDGE_RETAKE),fabric_reset_bist,so an old result was taken again) fi;

# Main's context with a visit that clears every context's switch-on flag, the one mutant of the
# partition that the locked testbench leaves alive, must fail switch_on_weight.
EDGE_CLEAR_ALL := $(EDGE_CASES)/clear_all
EDGE_CLEAR_ALL_EDIT := s/^\( *end else if (stage4_visit\) \&\& stage4_context == 7'(k)) begin$$/\1) begin/

edge_clear_all = rm -rf $(EDGE_CLEAR_ALL)/rtl && mkdir -p $(EDGE_CLEAR_ALL)/rtl && cp $(EDGE_RTL)/*.sv $(EDGE_CLEAR_ALL)/rtl/ && \
  sed -i -e "$(EDGE_CLEAR_ALL_EDIT)" $(EDGE_CLEAR_ALL)/rtl/rgn_path_context.sv; \
  changed=$$(diff $(EDGE_RTL)/rgn_path_context.sv $(EDGE_CLEAR_ALL)/rtl/rgn_path_context.sv | grep -c '^>'); \
  if [ "$$changed" != 1 ]; then echo "FAIL clear_all: the edit of rgn_path_context.sv changed $$changed lines, not 1"; status=1; \
  else $(call edge_files,$(EDGE_CLEAR_ALL),$(EDGE_CLEAR_ALL)/rtl) \
  $(call edge_expect,$(EDGE_CLEAR_ALL),switch_on_weight,$(EDGE_EXPECT_switch_on_weight)) fi;

# Release 2.1's RTL with main's macro wrappers: the wrappers' own check of quiet edges around a
# change of BIST_EN must fire when a core reset lands in a March pass.
EDGE_WRAPPERS := $(EDGE_CASES)/wrappers

edge_wrappers = rm -rf $(EDGE_WRAPPERS)/rtl && mkdir -p $(EDGE_WRAPPERS)/rtl && cp $(EDGE_FAILS_RTL)/*.sv $(EDGE_WRAPPERS)/rtl/ && \
  cp $(EDGE_RTL)/rgn_sram_1p.sv $(EDGE_RTL)/rgn_sram_2p.sv $(EDGE_WRAPPERS)/rtl/ && \
  $(call edge_files,$(EDGE_WRAPPERS),$(EDGE_WRAPPERS)/rtl) \
  $(call edge_expect,$(EDGE_WRAPPERS),core_reset_in_march,rgn_sram_2p.sv:[0-9]+: .ProcAssertFail. concurrent assertion failed)

.PHONY: edge-cases edge-cases-fails edge-cases-verilator edge-cases-2.2 edge-cases-fails-2.1

edge-cases:
	@status=0; \
	$(call edge_files,$(EDGE_CASES)/main,$(EDGE_RTL)) \
	$(foreach t,$(EDGE_TESTS),$(call edge_pass,$(EDGE_CASES)/main,$(t))) \
	exit $$status

edge-cases-fails: edge-cases-fails-2.1 $(if $(filter $(R22_SRC)/rtl,$(EDGE_FAILS_2_2_RTL)),$(R22_SRC)/applied)
	@status=0; \
	if [ ! -f $(EDGE_FAILS_2_2_RTL)/rgn_top.sv ]; then echo "FAIL no release 2.2 RTL in $(EDGE_FAILS_2_2_RTL)"; exit 1; fi; \
	$(call edge_files,$(EDGE_CASES)/release_2_2,$(EDGE_FAILS_2_2_RTL)) \
	$(foreach t,$(EDGE_FAILS_2_3),$(call edge_expect,$(EDGE_CASES)/release_2_2,$(t),$(EDGE_EXPECT_$(t)),$(EDGE_SECOND_$(t)))) \
	exit $$status

edge-cases-fails-2.1: $(if $(filter $(R21_SRC)/rtl,$(EDGE_FAILS_RTL)),$(R21_SRC)/applied)
	@status=0; \
	if [ ! -f $(EDGE_FAILS_RTL)/rgn_top.sv ]; then echo "FAIL no release 2.1 RTL in $(EDGE_FAILS_RTL)"; exit 1; fi; \
	$(call edge_files,$(EDGE_CASES)/release_2_1,$(EDGE_FAILS_RTL)) \
	$(foreach t,$(EDGE_TESTS_2_2),$(call edge_expect,$(EDGE_CASES)/release_2_1,$(t),$(EDGE_EXPECT_$(t)),$(EDGE_SECOND_$(t)))) \
	$(edge_retake) \
	$(edge_clear_all) \
	$(edge_wrappers) \
	exit $$status

# release 2.2's tests on release 2.2's own RTL, for make signoff-2.2
edge-cases-2.2: $(R22_SRC)/applied
	@status=0; \
	$(call edge_files,$(EDGE_CASES)/release_2_2_own,$(R22_SRC)/rtl) \
	$(foreach t,$(EDGE_TESTS_2_2),$(call edge_pass,$(EDGE_CASES)/release_2_2_own,$(t))) \
	exit $$status

# The same tests in Verilator. Verilator stops at the first $error, so each run gets an
# error limit that lets the bench report the macros' errors itself.
VERILATOR ?= verilator
edge-cases-verilator:
	mkdir -p $(EDGE_CASES)/verilator
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 --top-module rgn_edges_tb \
	  --Mdir $(EDGE_CASES)/verilator -v $(EDGE_CELLS)/sg13g2_udp.v -v $(EDGE_CELLS)/sg13g2_stdcell.v \
	  $(patsubst rtl/%,$(EDGE_RTL)/%,$(EDGE_RTL_FILES)) $(EDGE_BENCH) > $(EDGE_CASES)/verilator/build.log 2>&1
	@status=0; for test in $(EDGE_TESTS); do \
	  plusargs="+test=$$test $$([ $$test = fabric_reset_bist ] && echo '$(EDGE_FAULT)')"; \
	  $(EDGE_CASES)/verilator/Vrgn_edges_tb $$plusargs +verilator+error+limit+1000 \
	    > $(EDGE_CASES)/verilator/$$test.log 2>&1; code=$$?; \
	  if [ $$code = 0 ] && grep -q '^BENCH PASS$$' $(EDGE_CASES)/verilator/$$test.log \
	    && ! grep -q 'BENCH FAIL' $(EDGE_CASES)/verilator/$$test.log; then echo "ok   $$test"; \
	  else echo "FAIL $$test, log $(EDGE_CASES)/verilator/$$test.log"; status=1; fi; \
	done; exit $$status

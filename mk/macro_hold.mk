MACRO_HOLD := $(BUILD)/macro_hold
MACRO_HOLD_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rgn_path.json'))['files']))")
MACRO_HOLD_BENCH := tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb_hold/rgn_path_hold_tb.sv
MACRO_HOLD_CELLS := $(KIT)/sg13g2_stdcell/verilog

# gates of the wrapper that take the reset, each with the macro pin that it drives
MACRO_HOLD_TERMS := macro_read:A_MEN macro_write:B_WEN macro_a_men:A_BIST_MEN macro_a_wen:A_BIST_WEN \
  macro_a_ren:A_BIST_REN macro_b_men:B_BIST_MEN macro_b_wen:B_BIST_WEN

# file list of one copy of the partition: folder, sources
hold_files = mkdir -p $(1) && printf '%s\n' '-timescale 1ns/1ps' '-v $(MACRO_HOLD_CELLS)/sg13g2_udp.v' \
  '-v $(MACRO_HOLD_CELLS)/sg13g2_stdcell.v' $(2) $(MACRO_HOLD_BENCH) > $(1)/files.f;

# one run: folder, log name, plusargs; it passes on exit 0 with BENCH PASS as its last line
hold_run = start=$$(date +%s.%N); \
  $(call four_state_run,$(1)/files.f,rgn_path_hold_tb,$(3)) > $(1)/$(2).log 2>&1; code=$$?; \
  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
  last=$$(grep -v '^[[:space:]]*$$' $(1)/$(2).log | tail -1); passed=0; \
  if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$(2).log; then passed=1; fi;

hold_pass = $(call hold_run,$(1),$(2),$(3)) \
  if [ $$passed = 1 ]; then echo "ok   $(2) ($$seconds s): $$(grep -h '^checked' $(1)/$(2).log)"; \
  else echo "FAIL $(2) ($$seconds s), log $(1)/$(2).log"; tail -8 $(1)/$(2).log | sed 's/^/   | /'; status=1; fi;

# an expected failure: folder, message, second message
hold_expect = $(call hold_run,$(1),run,) \
  if [ $$passed = 1 ]; then echo "FAIL $(notdir $(1)): the bench passed ($$seconds s)"; status=1; \
  elif [ "$$last" != "BENCH FAIL" ]; then echo "FAIL $(notdir $(1)): the run ended without BENCH FAIL ($$seconds s)"; status=1; \
  elif ! grep -q -E '$(2)' $(1)/run.log; then echo "FAIL $(notdir $(1)): no message '$(2)'"; status=1; \
  $(if $(3),elif ! grep -q -E '$(3)' $(1)/run.log; then echo "FAIL $(notdir $(1)): no message '$(3)'"; status=1;) \
  else echo "ok   $(notdir $(1)) ($$seconds s): $$(grep -h -m1 -E '$(2)' $(1)/run.log)"; \
  $(if $(3),echo "     $$(grep -h -m1 -E '$(3)' $(1)/run.log)";) fi;

# a copy of one RTL file changed by one sed expression, which must change exactly one line:
# folder, file, expression
hold_copy = mkdir -p $(1)/rtl; sed -e "$(3)" $(2) > $(1)/$(2); \
  changed=$$(diff $(2) $(1)/$(2) | grep -c '^>'); \
  if [ "$$changed" != 1 ]; then echo "FAIL $(notdir $(1)): the edit of $(2) changed $$changed lines, not 1"; status=1; fi;

# main's wrapper without the reset term of one gate: gate, pin
hold_mutant = $(call hold_copy,$(MACRO_HOLD)/drop_$(1),rtl/rgn_sram_2p.sv,s/^\( *assign $(1) = .*\) & rst_n;$$/\1;/) \
  if [ "$$changed" = 1 ]; then \
  $(call hold_files,$(MACRO_HOLD)/drop_$(1),$(patsubst rtl/rgn_sram_2p.sv,$(MACRO_HOLD)/drop_$(1)/rtl/rgn_sram_2p.sv,$(MACRO_HOLD_RTL))) \
  $(call hold_expect,$(MACRO_HOLD)/drop_$(1),u_macro\.$(2) is [x1] while core_rst_n is low) fi;

.PHONY: macro-hold macro-hold-fails macro-hold-verilator

# main's partition, in functional and in test mode
macro-hold:
	@status=0; \
	$(call hold_files,$(MACRO_HOLD)/main,$(MACRO_HOLD_RTL)) \
	$(call hold_pass,$(MACRO_HOLD)/main,functional,) \
	$(call hold_pass,$(MACRO_HOLD)/main,test_mode,+test_mode) \
	exit $$status

# release 2.0, each wrapper gate without its reset term, and a chip write enable that leaves
# reset set, which the level still holds off but which writes in the first cycle after it
macro-hold-fails: $(R20_SRC)/applied
	@status=0; \
	terms=$$(grep -c '& rst_n;$$' rtl/rgn_sram_2p.sv); \
	if [ "$$terms" != $(words $(MACRO_HOLD_TERMS)) ]; then \
	  echo "FAIL the wrapper has $$terms gates with a reset term, the list $(words $(MACRO_HOLD_TERMS))"; status=1; fi; \
	$(call hold_files,$(MACRO_HOLD)/release_2_0,$(patsubst rtl/%,$(R20_SRC)/rtl/%,$(MACRO_HOLD_RTL))) \
	$(call hold_expect,$(MACRO_HOLD)/release_2_0,u_ctx_phase\.u_macro\.B_WEN is x while core_rst_n is low) \
	$(foreach t,$(MACRO_HOLD_TERMS),$(call hold_mutant,$(word 1,$(subst :, ,$(t))),$(word 2,$(subst :, ,$(t))))) \
	$(call hold_copy,$(MACRO_HOLD)/chip_write_set,rtl/rgn_path_chip.sv,s/^\( *even_write_enable <= 1'\)b0;/\1b1;/) \
	if [ "$$changed" = 1 ]; then \
	$(call hold_files,$(MACRO_HOLD)/chip_write_set,$(patsubst rtl/rgn_path_chip.sv,$(MACRO_HOLD)/chip_write_set/rtl/rgn_path_chip.sv,$(MACRO_HOLD_RTL))) \
	$(call hold_expect,$(MACRO_HOLD)/chip_write_set,u_chip_even\.u_macro\.B_MEN is 1 in the first cycle after core_rst_n rose,u_chip_even saw 257 sweep writes) fi; \
	exit $$status

# the same bench in Verilator, which starts every register at 0, so this run checks the build
# and the sweep rather than the hold
VERILATOR ?= verilator
macro-hold-verilator:
	mkdir -p $(MACRO_HOLD)/verilator
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 --top-module rgn_path_hold_tb \
	  --Mdir $(MACRO_HOLD)/verilator -v $(MACRO_HOLD_CELLS)/sg13g2_udp.v -v $(MACRO_HOLD_CELLS)/sg13g2_stdcell.v \
	  $(MACRO_HOLD_RTL) $(MACRO_HOLD_BENCH) > $(MACRO_HOLD)/verilator/build.log 2>&1
	@status=0; for mode in functional test_mode; do \
	  $(MACRO_HOLD)/verilator/Vrgn_path_hold_tb $$([ $$mode = test_mode ] && echo +test_mode) \
	    > $(MACRO_HOLD)/verilator/$$mode.log 2>&1; \
	  if grep -q '^BENCH PASS$$' $(MACRO_HOLD)/verilator/$$mode.log && ! grep -q 'BENCH FAIL' $(MACRO_HOLD)/verilator/$$mode.log; \
	  then echo "ok   $$mode: $$(grep -h '^checked' $(MACRO_HOLD)/verilator/$$mode.log)"; \
	  else echo "FAIL $$mode, log $(MACRO_HOLD)/verilator/$$mode.log"; status=1; fi; \
	done; exit $$status

# release 1.2's testbench must fail, naming DELAY, on RTL that takes every DELAY write as
# release 1.1 did
R12_DELAY_FAILS := $(BUILD)/release_1_2/delay_fails
R12_DELAY_SRC := $(R12_DELAY_FAILS)/src

.PHONY: release-1.2-delay-fails release-1.2-mutants
release-1.2-delay-fails: $(R12_SRC)/applied
	rm -rf $(R12_DELAY_FAILS) && mkdir -p $(R12_DELAY_SRC)
	cp -r $(R12_SRC)/rtl $(R12_SRC)/tb $(R12_SRC)/tests $(R12_DELAY_SRC)/
	sed -i 's/access_index == DELAY && !enable;/access_index == DELAY;/' $(R12_DELAY_SRC)/rtl/rgn_top_registers.sv
	grep -q 'assign delay_taken = write_cycle && access_index == DELAY;' $(R12_DELAY_SRC)/rtl/rgn_top_registers.sv
	sed -i 's#{"$(R12_SRC)/tests/cases/", test_name}#{"$(R12_DELAY_SRC)/tests/cases/", test_name}#' $(R12_DELAY_SRC)/tb/rgn_tb.sv
	grep -q '{"$(R12_DELAY_SRC)/tests/cases/", test_name}' $(R12_DELAY_SRC)/tb/rgn_tb.sv
	sed 's#"$(R12_SRC)/#"$(R12_DELAY_SRC)/#' $(ECO12)/design.json > $(R12_DELAY_FAILS)/design.json
	grep -q '"$(R12_DELAY_SRC)/rtl/rgn_top_registers.sv"' $(R12_DELAY_FAILS)/design.json
	@if $(call four_state_bench,$(R12_DELAY_FAILS)/design.json,$(R12_DELAY_FAILS)/sim) \
	  > $(R12_DELAY_FAILS)/sim.log 2>&1; then \
	  echo "FAIL the bench passed a design that takes every DELAY write"; exit 1; fi
	@grep -h -m1 "DELAY reads" $(R12_DELAY_FAILS)/sim/run*.log | head -1 | grep . \
	  || { echo "FAIL the bench failed without naming DELAY"; exit 1; }
	@echo "ok   the bench fails on a design that takes every DELAY write: $$(grep -c '^FAIL' $(R12_DELAY_FAILS)/sim.log) runs"

# mutants of release 1.2's additions, each in its own copy of the RTL, on the runs that must
# catch it; the target fails if one survives or the unmutated copy fails. The script takes the
# RTL and design description of the checkout it lies in, which are main's, so it mutates the
# additions as main keeps them and stops on one that main no longer has word for word
release-1.2-mutants:
	python3 tb/mutants/release_1_2.py --out $(BUILD)/release_1_2/mutants \
	  --bench '$(call four_state_bench,{design},{out})'

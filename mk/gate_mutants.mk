# mutants of release 1.3's clock gate enables and operand isolation, each in its own copy of
# rtl/, on the locked testbench and then on the gating tests of tb_gates/; the target fails on
# a survivor that has no reason, on a listed equivalent that a test catches, and on a mutant
# that elaborates to the original's logic
GATE_MUTANT_JOBS ?= 3
GATE_MUTANT_NAMES ?=
GATE_TESTS := $(BUILD)/gate_tests

.PHONY: gate-mutants gate-tests gate-proofs
gate-mutants:
	python3 tb_gates/gate_mutants.py --out $(BUILD)/gate_mutants --jobs $(GATE_MUTANT_JOBS) \
	  --simulator '$(four_state_serial)' $(GATE_MUTANT_NAMES)

# the gating tests alone, on rtl/
gate-tests:
	mkdir -p $(GATE_TESTS)
	python3 -c 'import json; design = json.load(open("design.json")); \
	  design["bench"] = json.load(open("tb_gates/bench.json")); \
	  json.dump(design, open("$(GATE_TESTS)/design.json", "w"), indent=2)'
	$(call four_state_bench,$(GATE_TESTS)/design.json,$(GATE_TESTS)/sim)

# the equivalent mutants that a proof can decide, proved equal at their module's outputs, and
# killed mutants on which the same proof must fail
gate-proofs:
	python3 tb_gates/prove_gates.py --out $(BUILD)/gate_proofs --jobs $(GATE_MUTANT_JOBS)

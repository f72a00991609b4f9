# the gating tests of tb_gates/ on rtl/, beside the locked testbench
GATE_TESTS := $(BUILD)/gate_tests

.PHONY: gate-tests
gate-tests:
	mkdir -p $(GATE_TESTS)
	python3 -c 'import json; design = json.load(open("design.json")); \
	  design["bench"] = json.load(open("tb_gates/bench.json")); \
	  json.dump(design, open("$(GATE_TESTS)/design.json", "w"), indent=2)'
	$(call four_state_bench,$(GATE_TESTS)/design.json,$(GATE_TESTS)/sim)

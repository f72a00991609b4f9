# Where the estimates of a slot land in test=workload, which queues all 384 of them, in turn
# across the partitions, before the slot starts and runs the symbols at their full rate. The
# run prints the first chip of the interval in which the last of them is taken.
ESTIMATE_LANDING := $(BUILD)/estimate_landing
LANDING_TEST ?= workload
LANDING_FILES := $(shell python3 -c "import json; d = json.load(open('design.json')); \
  print(' '.join(d['files'] + d['bench']['files']))") tb_measure/rgn_estimate_landing.sv

.PHONY: estimate-landing
estimate-landing:
	@mkdir -p $(ESTIMATE_LANDING); \
	printf '%s\n' '-timescale 1ns/1ps' '-v $(MACRO_HOLD_CELLS)/sg13g2_udp.v' '-v $(MACRO_HOLD_CELLS)/sg13g2_stdcell.v' \
	  $(LANDING_FILES) > $(ESTIMATE_LANDING)/files.f; \
	$(call four_state_run,$(ESTIMATE_LANDING)/files.f,rgn_tb,+test=$(LANDING_TEST) +period_ns=6.51) \
	  > $(ESTIMATE_LANDING)/run.log 2>&1 || { echo "FAIL the workload run failed, log $(ESTIMATE_LANDING)/run.log"; exit 1; }; \
	tail -1 $(ESTIMATE_LANDING)/run.log | grep -q -x 'BENCH PASS' || { echo "FAIL no BENCH PASS"; exit 1; }; \
	grep '^LANDING' $(ESTIMATE_LANDING)/run.log | awk 'NR == 1 {first = $$7} $$7 != first {count++; if ($$5 > last) last = $$5} \
	  END {if (count != 384) {print "FAIL " count + 0 " estimates taken after the slot boundary, not 384"; exit 1} \
	  print "ok   the last of the slot'"'"'s 384 estimates is taken in the interval that starts at chip " last}'

POWER_BUILD := $(BUILD)/power
LAYOUT_STAGE ?= final

# the outline gives each level 62% of its own area; 3 points covers the estimate of
# tree and hold-repair growth and the snapping of the partitions to the macro column
UTILIZATION_TARGET ?= 62
UTILIZATION_TOLERANCE ?= 3

# power and static IR drop of both levels in each variant and its testbench run
# the partition runs first in each variant, because the top counts every partition copy with the
# power of the latest run that read the partition's GDS, and only lvs reads it among these checks
POWER_VARIANTS := func:test=workload bist:test=bist
IR_REPORTS ?= $(POWER_BUILD)

.PHONY: utilization utilization-fails power-runs ir-sum ir-sum-fails

utilization:
	@mkdir -p $(POWER_BUILD)
	@status=0; for level in $(LEVELS); do \
	  LEVEL=$$level STAGE=$(LAYOUT_STAGE) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	    UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) $(call layout_check,scripts/check_utilization.tcl) \
	    > $(POWER_BUILD)/utilization_$$level.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|rgn_)' $(POWER_BUILD)/utilization_$$level.log || tail -5 $(POWER_BUILD)/utilization_$$level.log; \
	done; exit $$status

# the check must fail on a target that the layout misses and on a missing layout
utilization-fails:
	@mkdir -p $(POWER_BUILD)
	@status=0; \
	if $(MAKE) --no-print-directory utilization UTILIZATION_TARGET=40 > $(POWER_BUILD)/utilization_wrong_target.log 2>&1; then \
	  echo "FAIL utilization passed against a 40% target"; status=1; \
	else echo "ok   utilization fails against a 40% target"; fi; \
	if $(MAKE) --no-print-directory utilization LAYOUT_STAGE=missing > $(POWER_BUILD)/utilization_missing.log 2>&1; then \
	  echo "FAIL utilization passed without a layout"; status=1; \
	else echo "ok   utilization fails without a layout"; fi; \
	exit $$status

power-runs:
	@mkdir -p $(POWER_BUILD)
	@status=0; for pair in $(POWER_VARIANTS); do \
	  variant=$${pair%%:*}; run=$${pair#*:}; \
	  for level in rgn_path rgn_top; do \
	    checks=power,ir; [ $$level = rgn_path ] && checks=power,ir,lvs; \
	    signoff run signoff/$$level.toml --only $$checks -D variant=$$variant -D workload=$$run -j $(THREADS) \
	      --out $(POWER_BUILD)/$$level-$$variant > $(POWER_BUILD)/$$level-$$variant.log 2>&1 || status=1; \
	    tail -n 1 $(POWER_BUILD)/$$level-$$variant.log; \
	  done; \
	done; exit $$status

ir-sum:
	@mkdir -p $(POWER_BUILD)
	@python3 scripts/sum_ir.py --reports $(IR_REPORTS) $(foreach pair,$(POWER_VARIANTS),--variant $(pair)) \
	  > $(POWER_BUILD)/ir_sum.txt; status=$$?; cat $(POWER_BUILD)/ir_sum.txt; exit $$status

# the sum must fail without reports, on a run of another testbench case, where the top counts the
# partitions with another run's power, and over the limit where neither level is (2.5% in the
# partition and 10 mV at u_path0's pins)
ir-sum-fails:
	@mkdir -p $(POWER_BUILD)/ir_bad/empty
	@rm -rf $(POWER_BUILD)/ir_bad/over $(POWER_BUILD)/ir_bad/other_power
	@mkdir -p $(POWER_BUILD)/ir_bad/over $(POWER_BUILD)/ir_bad/other_power
	@cp -r $(IR_REPORTS)/rgn_path-func $(IR_REPORTS)/rgn_top-func $(POWER_BUILD)/ir_bad/over/
	@cp -r $(IR_REPORTS)/rgn_path-func $(IR_REPORTS)/rgn_top-func $(POWER_BUILD)/ir_bad/other_power/
	@sed -i -E 's/counts with the [0-9.]+ mW/counts with the 1.5 mW/' $(POWER_BUILD)/ir_bad/other_power/rgn_top-func/report.json
	@sed -i -E 's/"text": "[0-9.eE+-]+ % \(at most/"text": "2.5 % (at most/' $(POWER_BUILD)/ir_bad/over/rgn_path-func/report.json
	@sed -i -E 's/^(u_path0,VDD,.*),[0-9.]+$$/\1,1.19/' $(POWER_BUILD)/ir_bad/over/rgn_top-func/ir/VDD.voltage.csv
	@status=0; \
	for case in "empty --variant func:test=workload" "$(IR_REPORTS) --variant func:test=bist" \
	  "other_power --variant func:test=workload" "over --variant func:test=workload"; do \
	  set -- $$case; folder=$$1; shift; \
	  case $$folder in empty|over|other_power) folder=$(POWER_BUILD)/ir_bad/$$folder;; esac; \
	  if python3 scripts/sum_ir.py --reports $$folder "$$@" > $(POWER_BUILD)/ir_bad/last.txt 2>&1; then \
	    echo "FAIL the sum passed on $$case"; status=1; \
	  else echo "ok   the sum fails on $$case: $$(grep -m1 -E 'FAIL' $(POWER_BUILD)/ir_bad/last.txt)"; fi; \
	done; exit $$status

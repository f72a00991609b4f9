POWER_BUILD := $(BUILD)/power
LAYOUT_STAGE ?= final

# the outline gives each level 62% of its own area, and release 2.0's compact outline 72%; 3 points
# covers the estimate of tree and hold-repair growth and the snapping of the partitions to the macro column
UTILIZATION_TARGET ?= $(if $(filter 2.0 2.1 2.2 2.3 2.4,$(RELEASE)),72,62)
UTILIZATION_TOLERANCE ?= 3

# power and static IR drop of both levels in each variant and its testbench run
# the partition runs first in each variant, because the top counts every partition copy with the
# power of the latest run that read the partition's GDS, and only lvs reads it among these checks
POWER_VARIANTS := func:test=workload bist:test=bist
POWER_THREADS := 4
IR_REPORTS ?= $(POWER_BUILD)
# the sign-off configuration of a release other than 1.0, such as _1_1
SIGNOFF_SUFFIX ?=

.PHONY: utilization utilization-fails power-runs ir-sum ir-sum-fails ir-ends ir-ends-fails

utilization:
	@mkdir -p $(POWER_BUILD)
	@status=0; for level in $(LEVELS); do \
	  $(if $(RELEASE),RELEASE=$(RELEASE) )LEVEL=$$level STAGE=$(LAYOUT_STAGE) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	    UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) $(call layout_check,scripts/check_utilization.tcl) \
	    > $(POWER_BUILD)/utilization_$$level.log 2>&1 || status=1; \
	  grep -E '^(ok|OPEN|FAIL|rgn_)' $(POWER_BUILD)/utilization_$$level.log || tail -5 $(POWER_BUILD)/utilization_$$level.log; \
	done; exit $$status

# the check must fail on a target that the layout misses, on a missing layout, and on the
# partition's layout on a die 10% wider and taller, which its cells no longer fill
utilization-fails:
	@mkdir -p $(POWER_BUILD)
	@awk '$$1 == "DIEAREA" {$$7 = int($$7 * 1.1); $$8 = int($$8 * 1.1)} {print}' \
	  $(BUILD)/rgn_path/$(LAYOUT_STAGE)/rgn_path.def > $(POWER_BUILD)/utilization_wide.def
	@status=0; \
	if $(MAKE) --no-print-directory utilization UTILIZATION_TARGET=40 > $(POWER_BUILD)/utilization_wrong_target.log 2>&1; then \
	  echo "FAIL utilization passed against a 40% target"; status=1; \
	else echo "ok   utilization fails against a 40% target"; fi; \
	if $(MAKE) --no-print-directory utilization LAYOUT_STAGE=missing > $(POWER_BUILD)/utilization_missing.log 2>&1; then \
	  echo "FAIL utilization passed without a layout"; status=1; \
	else echo "ok   utilization fails without a layout"; fi; \
	if $(if $(RELEASE),RELEASE=$(RELEASE) )LEVEL=rgn_path DEF=$(POWER_BUILD)/utilization_wide.def \
	  UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(call layout_check,scripts/check_utilization.tcl) > $(POWER_BUILD)/utilization_wide.log 2>&1; then \
	  echo "FAIL utilization passed a partition on a wider die"; status=1; \
	else echo "ok   utilization fails on a wider die: $$(grep -E '^FAIL' $(POWER_BUILD)/utilization_wide.log)"; fi; \
	exit $$status

power-runs:
	@mkdir -p $(POWER_BUILD)
	@status=0; for pair in $(POWER_VARIANTS); do \
	  variant=$${pair%%:*}; run=$${pair#*:}; \
	  for level in rgn_path rgn_top; do \
	    checks=power,ir; [ $$level = rgn_path ] && checks=power,ir,lvs; \
	    partition=; [ $$level = rgn_top ] && partition="-D partition_report=$(POWER_BUILD)/rgn_path-$$variant/report.json"; \
	    signoff run signoff/$${level}$(SIGNOFF_SUFFIX).toml --only $$checks -D variant=$$variant -D workload=$$run $$partition \
	      -j $(POWER_THREADS) \
	      --out $(POWER_BUILD)/$$level-$$variant > $(POWER_BUILD)/$$level-$$variant.log 2>&1 || status=1; \
	    tail -n 1 $(POWER_BUILD)/$$level-$$variant.log; \
	  done; \
	done; exit $$status

ir-sum:
	@mkdir -p $(POWER_BUILD)
	@python3 scripts/sum_ir.py --reports $(IR_REPORTS) $(foreach pair,$(POWER_VARIANTS),--variant $(pair)) \
	  > $(POWER_BUILD)/ir_sum.txt; status=$$?; cat $(POWER_BUILD)/ir_sum.txt; exit $$status

# the sum must fail without reports, on a run of another testbench case, on a layout changed since
# the run, where the top counts the partitions with another run's power, and over the limit where
# neither level is (2.5% in the partition and 10 mV at u_path0's pins)
define sum_fails
	@if python3 scripts/sum_ir.py --reports $(1) --variant $(2) > $(POWER_BUILD)/ir_bad/last.txt 2>&1; then \
	  echo "FAIL the sum passed $(3)"; exit 1; \
	elif grep -q -F '$(4)' $(POWER_BUILD)/ir_bad/last.txt; then \
	  echo "ok   the sum fails $(3)"; \
	else \
	  echo "FAIL the sum fails $(3), but not with '$(4)'"; cat $(POWER_BUILD)/ir_bad/last.txt; exit 1; \
	fi
endef

IR_BAD := $(POWER_BUILD)/ir_bad

ir-sum-fails:
	@rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/empty
	@for case in stale other_power over; do \
	  mkdir -p $(IR_BAD)/$$case && cp -r $(IR_REPORTS)/rgn_path-func $(IR_REPORTS)/rgn_top-func $(IR_BAD)/$$case/; \
	done
	@sed -i -E '0,/\.def": "[0-9a-f]+"/s//.def": "0000"/' $(IR_BAD)/stale/rgn_top-func/report.json
	@sed -i -E 's/counts with the [0-9.]+ mW/counts with the 1.5 mW/' $(IR_BAD)/other_power/rgn_top-func/report.json
	@sed -i -E 's/"text": "[0-9.eE+-]+ % \(at most/"text": "2.5 % (at most/' $(IR_BAD)/over/rgn_path-func/report.json
	@sed -i -E 's/^(u_path0,VDD,.*),[0-9.]+$$/\1,1.19/' $(IR_BAD)/over/rgn_top-func/ir/VDD.voltage.csv
	$(call sum_fails,$(IR_BAD)/empty,func:test=workload,without reports,no report at)
	$(call sum_fails,$(IR_REPORTS),func:test=bist,on another testbench run,power comes from another run)
	$(call sum_fails,$(IR_BAD)/stale,func:test=workload,on a changed layout,has changed since the run)
	$(call sum_fails,$(IR_BAD)/other_power,func:test=workload,with another run's partition power,counts with 1.5 mW)
	$(call sum_fails,$(IR_BAD)/over,func:test=workload,over the limit,| 3.3333 | FAIL |)

# the top's drop with each rail fed only where its TopMetal2 straps meet the die's west and
# east edges, since the chip has no metal above them; after power-runs, whose partition
# reports it reads
IR_ENDS := $(POWER_BUILD)/ends
ir-ends:
	@mkdir -p $(IR_ENDS)
	@python3 scripts/strap_sources.py --def $(BUILD)/rgn_top/$(LAYOUT_STAGE)/rgn_top.def \
	  --config signoff/rgn_top$(SIGNOFF_SUFFIX).toml --out $(IR_ENDS)/rgn_top_ends.toml
	@status=0; for pair in $(POWER_VARIANTS); do \
	  variant=$${pair%%:*}; run=$${pair#*:}; \
	  signoff run $(IR_ENDS)/rgn_top_ends.toml --only power,ir -D variant=$$variant -D workload=$$run \
	    -D partition_report=$(POWER_BUILD)/rgn_path-$$variant/report.json -j $(POWER_THREADS) \
	    --out $(IR_ENDS)/rgn_top-$$variant > $(IR_ENDS)/rgn_top-$$variant.log 2>&1 || status=1; \
	  tail -n 1 $(IR_ENDS)/rgn_top-$$variant.log; \
	  ln -sfn $(abspath $(POWER_BUILD))/rgn_path-$$variant $(IR_ENDS)/rgn_path-$$variant; \
	done; \
	python3 scripts/sum_ir.py --reports $(IR_ENDS) $(foreach pair,$(POWER_VARIANTS),--variant $(pair)) \
	  > $(IR_ENDS)/ir_sum.txt || status=1; cat $(IR_ENDS)/ir_sum.txt; exit $$status

# a top without straps on the die's edges must stop the configuration
ir-ends-fails:
	@mkdir -p $(IR_ENDS)/bad
	@sed '/TopMetal2 [0-9]* + SHAPE STRIPE/s/TopMetal2/TopMetal1/' $(BUILD)/rgn_top/$(LAYOUT_STAGE)/rgn_top.def \
	  > $(IR_ENDS)/bad/no_straps.def
	@if python3 scripts/strap_sources.py --def $(IR_ENDS)/bad/no_straps.def --config signoff/rgn_top.toml \
	  --out $(IR_ENDS)/bad/none.toml > $(IR_ENDS)/bad/no_straps.log 2>&1; then \
	  echo "FAIL strap sources passed a top without TopMetal2 straps"; exit 1; \
	else echo "ok   $$(tail -n 1 $(IR_ENDS)/bad/no_straps.log)"; fi

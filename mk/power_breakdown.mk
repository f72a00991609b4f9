# power of one level split by cause, from the folder of a power run of the sign-off command:
#   make power-breakdown POWER_RUN=build/power/rgn_top-func POWER_PARTITION=build/power/rgn_path-func
POWER_RUN ?=
POWER_PARTITION ?=
POWER_RATES := scripts/power_rates.toml
POWER_RATE_KEY ?= $(firstword $(subst -, ,$(notdir $(POWER_RUN)))).$(lastword $(subst -, ,$(notdir $(POWER_RUN))))
BREAKDOWN := $(BUILD)/power/breakdown
POWER_REPORTS ?= $(POWER_BUILD)
# the project root whose layouts the run read; its flow's slow parasitics lie beside them
POWER_ROOT ?= .

# the clock pins' share and the slack of each cell run in OpenROAD, because the layout tool
# cannot set a pin's activity
POWER_TIMER := openroad -threads 1 -no_splash -exit

# release 1.3's target: 15% below release 1.2's 245.66 mW in func
POWER_TARGET_MW := 208.8

.PHONY: power-breakdown power-breakdowns power-breakdown-fails power-estimates

power-breakdown:
	@test -n "$(POWER_RUN)" || { echo "FAIL give POWER_RUN, the folder of a power run"; exit 1; }
	@mkdir -p $(BREAKDOWN)
	@POWER_RUN=$(POWER_RUN) POWER_CLOCK_PINS=$(BREAKDOWN)/$(notdir $(POWER_RUN))_clock_pins.tsv \
	  $(POWER_TIMER) scripts/power_clock_pins.tcl > $(BREAKDOWN)/$(notdir $(POWER_RUN))_clock_pins.log 2>&1 \
	  || { tail -5 $(BREAKDOWN)/$(notdir $(POWER_RUN))_clock_pins.log; echo "FAIL clock pins of $(POWER_RUN)"; exit 1; }
	@POWER_RUN=$(POWER_RUN) POWER_SLACK=$(BREAKDOWN)/$(notdir $(POWER_RUN))_slack.tsv POWER_ROOT=$(POWER_ROOT) \
	  SLOW_LIBS="$(SLOW_LIBS)" $(POWER_TIMER) scripts/power_sizing_slack.tcl > $(BREAKDOWN)/$(notdir $(POWER_RUN))_slack.log 2>&1 \
	  || { tail -5 $(BREAKDOWN)/$(notdir $(POWER_RUN))_slack.log; echo "FAIL slack of $(POWER_RUN)"; exit 1; }
	@python3 scripts/power_breakdown.py --run $(POWER_RUN) --root $(POWER_ROOT) \
	  --slack $(BREAKDOWN)/$(notdir $(POWER_RUN))_slack.tsv \
	  --clock-pins $(BREAKDOWN)/$(notdir $(POWER_RUN))_clock_pins.tsv \
	  --rates $(POWER_RATES) --rate-key $(POWER_RATE_KEY) \
	  $(if $(POWER_PARTITION),--partition $(POWER_PARTITION)) \
	  --json $(BREAKDOWN)/$(notdir $(POWER_RUN)).json > $(BREAKDOWN)/$(notdir $(POWER_RUN)).txt; \
	  status=$$?; cat $(BREAKDOWN)/$(notdir $(POWER_RUN)).txt; exit $$status

# both levels in both variants, from the folders that power-runs writes
power-breakdowns:
	@status=0; for variant in func bist; do \
	  $(MAKE) --no-print-directory power-breakdown POWER_RUN=$(POWER_REPORTS)/rgn_path-$$variant || status=1; \
	  $(MAKE) --no-print-directory power-breakdown POWER_RUN=$(POWER_REPORTS)/rgn_top-$$variant \
	    POWER_PARTITION=$(POWER_REPORTS)/rgn_path-$$variant || status=1; \
	done; exit $$status

# what each planned change can gain, from the func breakdowns of both levels
power-estimates:
	@python3 scripts/power_estimates.py --partition $(BREAKDOWN)/rgn_path-func.json --top $(BREAKDOWN)/rgn_top-func.json \
	  --target-mw $(POWER_TARGET_MW) | tee $(BREAKDOWN)/estimates.txt

# the split must fail on a lost instance, a missing column, a register without its clock pin share,
# an instance that the netlist does not hold, a missing activity file and a rate off the schedule;
# each case is a copy of the partition's func run with one file changed
BREAKDOWN_BAD := $(BREAKDOWN)/bad
BREAKDOWN_GOOD := $(POWER_REPORTS)/rgn_path-func
BREAKDOWN_CASES := lost_row no_column no_clock_pin foreign_instance no_activity rate_off

define breakdown_fails
	@if python3 scripts/power_breakdown.py --run $(BREAKDOWN_BAD)/$(1) --clock-pins $(BREAKDOWN_BAD)/$(1)/clock_pins.tsv \
	  --rates $(BREAKDOWN_BAD)/$(1)/rates.toml --rate-key rgn_path.func > $(BREAKDOWN_BAD)/$(1).txt 2>&1; then \
	  echo "FAIL the split passed $(2)"; exit 1; \
	elif grep -q -F '$(3)' $(BREAKDOWN_BAD)/$(1).txt; then \
	  echo "ok   the split fails $(2): $$(grep -m1 '^FAIL' $(BREAKDOWN_BAD)/$(1).txt)"; \
	else \
	  echo "FAIL the split fails $(2), but not with '$(3)'"; tail -3 $(BREAKDOWN_BAD)/$(1).txt; exit 1; \
	fi
endef

power-breakdown-fails:
	@test -f $(BREAKDOWN)/rgn_path-func_clock_pins.tsv || $(MAKE) --no-print-directory power-breakdown POWER_RUN=$(BREAKDOWN_GOOD)
	@rm -rf $(BREAKDOWN_BAD)
	@for case in good $(BREAKDOWN_CASES); do \
	  mkdir -p $(BREAKDOWN_BAD)/$$case/power $(BREAKDOWN_BAD)/$$case/activity $(BREAKDOWN_BAD)/$$case/layout; \
	  cp $(BREAKDOWN_GOOD)/report.json $(BREAKDOWN_BAD)/$$case/; \
	  cp $(BREAKDOWN_GOOD)/power/instances.tsv $(BREAKDOWN_GOOD)/power/clocks.log $(BREAKDOWN_GOOD)/power/power.tcl $(BREAKDOWN_BAD)/$$case/power/; \
	  ln -s $(abspath $(BREAKDOWN_GOOD))/activity/activity.tcl $(BREAKDOWN_BAD)/$$case/activity/activity.tcl; \
	  ln -s $(abspath $(BREAKDOWN_GOOD))/layout/final.v $(abspath $(BREAKDOWN_GOOD))/layout/final.def $(BREAKDOWN_BAD)/$$case/layout/; \
	  cp $(BREAKDOWN)/rgn_path-func_clock_pins.tsv $(BREAKDOWN_BAD)/$$case/clock_pins.tsv; \
	  cp $(POWER_RATES) $(BREAKDOWN_BAD)/$$case/rates.toml; \
	done
	@sed -i '/^u_chip_odd\/u_macro\t/d' $(BREAKDOWN_BAD)/lost_row/power/instances.tsv
	@sed -i '1s/switching_w/switching/' $(BREAKDOWN_BAD)/no_column/power/instances.tsv
	@sed -i '/^u_visit\/cos4\[3\]/d' $(BREAKDOWN_BAD)/no_clock_pin/clock_pins.tsv
	@printf 'u_stray/_000001_\tsg13g2_nand2_1\t1e-06\t1e-06\t1e-12\t2.000001e-06\n' >> $(BREAKDOWN_BAD)/foreign_instance/power/instances.tsv
	@rm $(BREAKDOWN_BAD)/no_activity/activity/activity.tcl
	@sed -i 's/access = "B write", per_cycle = 0.075/access = "B write", per_cycle = 0.1/' $(BREAKDOWN_BAD)/rate_off/rates.toml
	@if python3 scripts/power_breakdown.py --run $(BREAKDOWN_BAD)/good --clock-pins $(BREAKDOWN_BAD)/good/clock_pins.tsv \
	  --rates $(BREAKDOWN_BAD)/good/rates.toml --rate-key rgn_path.func > $(BREAKDOWN_BAD)/good.txt 2>&1; then \
	  echo "ok   the split passes on the unchanged copy"; \
	else echo "FAIL the split fails on the unchanged copy"; tail -3 $(BREAKDOWN_BAD)/good.txt; exit 1; fi
	$(call breakdown_fails,lost_row,without one macro's row,figure is)
	$(call breakdown_fails,no_column,without the column switching_w,no column switching_w)
	$(call breakdown_fails,no_clock_pin,without a register's clock pin share,is a register without a row)
	$(call breakdown_fails,foreign_instance,on an instance that the netlist does not hold,netlist)
	$(call breakdown_fails,no_activity,without the activity,missing file)
	$(call breakdown_fails,rate_off,on a chip write rate off the schedule,u_chip_even/u_macro B write)

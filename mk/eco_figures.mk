ECO_FIGURES_BUILD ?= $(BUILD)
ECO_FIGURES := $(ECO_FIGURES_BUILD)/release_1_1/eco_figures
ECO_FIGURES_R11 := $(ECO_FIGURES_BUILD)/release_1_1
ECO_FIGURES_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ECO_FIGURES_R11)/rgn_path/views/rgn_path.lef

# inputs are checked, never built: the figures describe the layouts that are there
ECO_FIGURES_INPUTS := $(foreach l,$(LEVELS),$(ECO_FIGURES_BUILD)/$(l)/final/$(l).def $(ECO_FIGURES_R11)/$(l)/final/$(l).def) \
  $(ECO_FIGURES_R11)/rgn_top/final/rgn_top.odb $(ECO_FIGURES_R11)/rgn_top/final/rgn_top_slow.spef $(ECO_FIGURES_LEFS)

.PHONY: eco-figures eco-classes spare-reach
eco-figures: eco-classes spare-reach

eco-classes:
	@for f in $(ECO_FIGURES_INPUTS); do test -f $$f || { echo "FAIL eco figures: no $$f"; exit 1; }; done
	@mkdir -p $(ECO_FIGURES)
	@$(foreach l,$(LEVELS),python3 scripts/eco_classes.py --level $(l) --base $(ECO_FIGURES_BUILD)/$(l)/final/$(l).def \
	  --eco $(ECO_FIGURES_R11)/$(l)/final/$(l).def --list > $(ECO_FIGURES)/classes_$(l).txt && \
	  cut -c 1-100 $(ECO_FIGURES)/classes_$(l).txt | grep -v '^      ' &&) true

# the antenna buffer's cells against the top's spare groups, its slack at the slow corner,
# and the delay of wires of those lengths from a group's strongest driver
spare-reach:
	@for f in $(ECO_FIGURES_INPUTS); do test -f $$f || { echo "FAIL eco figures: no $$f"; exit 1; }; done
	@mkdir -p $(ECO_FIGURES)
	@python3 scripts/spare_reach.py --def $(ECO_FIGURES_R11)/rgn_top/final/rgn_top.def \
	  $(foreach f,$(ECO_FIGURES_LEFS),--lef $(f)) > $(ECO_FIGURES)/spare_reach.txt
	@cat $(ECO_FIGURES)/spare_reach.txt
	@lengths="$$(sed -n 's/^lengths: //p' $(ECO_FIGURES)/spare_reach.txt)"; \
	LEVEL=rgn_top BUILD=$(ECO_FIGURES_R11) CORNER=slow MODULE=u_antenna MACROS="u_ant_bank*" SDC=sdc/rgn_top_func.sdc \
	  OUT=$(ECO_FIGURES)/timing WIRE_LENGTHS="$$lengths" DRIVER=sg13g2_buf_4 \
	  $(call layout_check,scripts/spare_timing.tcl) > $(ECO_FIGURES)/spare_timing.log 2>&1 \
	  || { tail -3 $(ECO_FIGURES)/spare_timing.log; exit 1; }; \
	LEVEL=rgn_top BUILD=$(ECO_FIGURES_R11) CORNER=slow OUT=$(ECO_FIGURES)/wire WIRE_LENGTHS="5 $$lengths" \
	  DRIVER=sg13g2_buf_4 LOAD=sg13g2_inv_1 \
	  $(call layout_check,scripts/wire_delay.tcl) > $(ECO_FIGURES)/wire_delay.log 2>&1 \
	  || { tail -3 $(ECO_FIGURES)/wire_delay.log; exit 1; }
	@cat $(ECO_FIGURES)/timing/summary.txt $(ECO_FIGURES)/wire/wire_delay.txt

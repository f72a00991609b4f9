# release 1.1: the release-1.0 layouts, built as above, changed by scripted stages on the
# routed databases; its sources are rebuilt in build/release_1_1/src (mk/sources.mk)
ECO := eco/release_1_1
R11 := $(BUILD)/release_1_1

.PHONY: release-1.1-synth release-1.1
ifndef LAYOUTS_GIVEN


# the top's RTL of release 1.1, synthesized as release 1.0's was, for the comparison of the
# changed layout with it; the partition's RTL did not change
RTL_rgn_top_r11 := $(RTL_1_1)

$(R11)/rgn_top/synth/inputs.sha: $(RTL_rgn_top_r11) $(SDC_FILES_rgn_top) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) \
  $(SRAM_LEFS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(R11)/rgn_top/synth/rgn_top.v: $(R11)/rgn_top/synth/inputs.sha
	rm -rf $(R11)/rgn_top/synth/stages
	$(call synthesize,rgn_top,$@,$(SDC_rgn_top),$(R11)/rgn_top/synth/stages,$(RTL_rgn_top_r11)) \
	  > $(R11)/rgn_top/synth/synth.log 2>&1

release-1.1-synth: $(R11)/rgn_top/synth/rgn_top.v

# the ECO stages of each level, on the routed database of release 1.0; each writes its own
# database, and the last gives the final layout, parasitics, timing, GDS and views as the flow does
ECO_STAGE_INPUTS := $(FLOW_COMMON) flow/common/rc.tcl $(ECO)/finish.tcl flow/common/extract.tcl \
  flow/common/final_timing.tcl flow/common/report.tcl
eco_layout = LEVEL=$(1) BUILD=$(R11) SDC=$(SDC_$(1)) $(call layout,$(2))

$(R11)/rgn_top/ident/inputs.sha: $(BUILD)/rgn_top/final/rgn_top.def $(ECO)/ident.tcl $(ECO_STAGE_INPUTS) \
  flow/rgn_top/setup.tcl $(SDC_FILES_rgn_top) $(R11)/rgn_path/views/rgn_path.lef \
  $(foreach c,$(VIEW_CORNERS),$(R11)/rgn_path/views/rgn_path_$(c).lib) FORCE
	$(stamp)

$(R11)/rgn_top/ident/rgn_top.odb: $(R11)/rgn_top/ident/inputs.sha
	BASE=$(BUILD)/rgn_top/final/rgn_top.odb $(call eco_layout,rgn_top,$(ECO)/ident.tcl) \
	  > $(R11)/rgn_top/ident/ident.log 2>&1

$(foreach l,$(LEVELS),$(eval $(BUILD)/$(l)/final/$(l).odb: $(BUILD)/$(l)/final/$(l).def ;))
ECO_BASE_rgn_path := $(BUILD)/rgn_path/final/rgn_path.odb
ECO_BASE_rgn_top := $(R11)/rgn_top/ident/rgn_top.odb

define eco_level
$(R11)/$(1)/spares/inputs.sha: $(ECO_BASE_$(1)) $(ECO)/spares.tcl $(ECO_STAGE_INPUTS) flow/$(1)/setup.tcl \
  $$(SDC_FILES_$(1)) FORCE
	$$(stamp)

$(R11)/$(1)/spares/$(1).odb: $(R11)/$(1)/spares/inputs.sha
	BASE=$(ECO_BASE_$(1)) $$(call eco_layout,$(1),$(ECO)/spares.tcl) > $(R11)/$(1)/spares/spares.log 2>&1

$(R11)/$(1)/final/$(1).def: $(R11)/$(1)/spares/$(1).odb $(ECO)/finish.tcl
	mkdir -p $(R11)/$(1)/final
	$$(call eco_layout,$(1),$(ECO)/finish.tcl) > $(R11)/$(1)/final/finish.log 2>&1
	LEVEL=$(1) BUILD=$(R11) STAGE=final OUT=$(R11)/$(1)/final $$(call extract,flow/common/extract.tcl) \
	  > $(R11)/$(1)/final/extract.log 2>&1
	LEVEL=$(1) BUILD=$(R11) SDC=$$(SDC_$(1)) CORNERS="$(TREE_CORNERS)" $$(call layout,flow/common/final_timing.tcl) \
	  > $(R11)/$(1)/final/timing.log 2>&1

$(R11)/$(1)/final/$(1).gds: $(R11)/$(1)/final/$(1).def scripts/gds_merge.py $$(GDS_R11_$(1))
	$(PYTHON) scripts/gds_merge.py --def $$< --top $(1) --map $(PLATFORM)/sg13g2.map --out $$@ \
	  $(if $(filter rgn_top,$(1)),--nofill-keepout) \
	  $$(foreach f,$(TECH_LEF) $(CELL_LEF) $$(LEFS_R11_$(1)),--lef $$(f)) $$(foreach f,$$(GDS_R11_$(1)),--gds $$(f)) \
	  > $(R11)/$(1)/final/gds.log 2>&1

$(R11)/$(1)/views/$(1).lef: $(R11)/$(1)/final/$(1).def flow/common/views.tcl
	mkdir -p $(R11)/$(1)/views
	LEVEL=$(1) BUILD=$(R11) SDC=$$(SDC_$(1)) CORNER=slow $$(call layout,flow/common/views.tcl) \
	  > $(R11)/$(1)/views/slow.log 2>&1

$(R11)/$(1)/views/$(1)_slow_1p08V_125C.lib: $(R11)/$(1)/views/$(1).lef ;

$(R11)/$(1)/views/$(1)_%.lib: $(R11)/$(1)/final/$(1).def flow/common/views.tcl
	mkdir -p $(R11)/$(1)/views
	LEVEL=$(1) BUILD=$(R11) SDC=$$(SDC_$(1)) CORNER=$$(firstword $$(subst _, ,$$*)) \
	  $$(call layout,flow/common/views.tcl) > $(R11)/$(1)/views/$$(firstword $$(subst _, ,$$*)).log 2>&1
endef

GDS_R11_rgn_path := $(GDS_rgn_path)
GDS_R11_rgn_top := $(filter-out $(BUILD)/rgn_path/final/rgn_path.gds,$(GDS_rgn_top)) $(R11)/rgn_path/final/rgn_path.gds
LEFS_R11_rgn_path := $(LEFS_rgn_path)
LEFS_R11_rgn_top := $(filter-out $(BUILD)/rgn_path/views/rgn_path.lef,$(LEFS_rgn_top)) $(R11)/rgn_path/views/rgn_path.lef
$(foreach l,$(LEVELS),$(eval $(call eco_level,$(l))))

$(R11)/rgn_top/views/rgn_top_shift_%.lib: $(R11)/rgn_top/final/rgn_top.def flow/common/views.tcl
	mkdir -p $(R11)/rgn_top/views
	LEVEL=rgn_top BUILD=$(R11) SDC=sdc/rgn_top_shift.sdc MODE=shift CORNER=$(firstword $(subst _, ,$*)) \
	  $(call layout,flow/common/views.tcl) > $(R11)/rgn_top/views/shift_$(firstword $(subst _, ,$*)).log 2>&1

R11_VIEWS := $(foreach l,$(LEVELS),$(R11)/$(l)/views/$(l).lef \
  $(foreach c,$(VIEW_CORNERS),$(R11)/$(l)/views/$(l)_$(c).lib)) \
  $(foreach c,$(VIEW_CORNERS),$(R11)/rgn_top/views/rgn_top_shift_$(c).lib)

# the partition's RTL and synthesis are release 1.0's
$(R11)/rgn_path/synth/rgn_path.v: $(BUILD)/rgn_path/synth/rgn_path.v
	mkdir -p $(R11)/rgn_path
	ln -sfn $(abspath $(BUILD)/rgn_path/synth) $(R11)/rgn_path/synth

# checks of the changed layouts in their own build tree, against the RTL and testbench of 1.1
R11_GIVEN := BUILD=$(R11) LAYOUTS_GIVEN=1 SIGNOFF_SUFFIX=_1_1 RTL_rgn_top="$(RTL_rgn_top_r11)" \
  GATE_BENCH=$(R11_SRC)/tb/rgn_tb.sv EQUIVALENCE_DROP='spare_*'

# the 1.1 testbench must fail, naming IDENT, on RTL whose block code is wrong
R11_BAD := $(R11)/ident_fails

.PHONY: release-1.1-ident-fails release-1.1-sim
release-1.1-ident-fails: $(R11_SRC)/applied
	rm -rf $(R11_BAD) && mkdir -p $(R11_BAD)/src
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(R11_SRC)/tests $(R11_BAD)/src/
	sed -i "s/BLOCK_CODE = 16'h5247/BLOCK_CODE = 16'h5248/" $(R11_BAD)/src/rtl/rgn_top_registers.sv
	sed -i "s#$(R11_SRC)/tests/cases/#$(R11_BAD)/src/tests/cases/#" $(R11_BAD)/src/tb/rgn_tb.sv
	sed "s#$(R11_SRC)/#$(R11_BAD)/src/#g" $(ECO)/design.json > $(R11_BAD)/design.json
	@if $(call four_state_bench,$(R11_BAD)/design.json,$(R11_BAD)/sim) > $(R11_BAD)/sim.log 2>&1; then \
	  echo "FAIL the bench passed a block code of 0x5248"; exit 1; fi
	@grep -h -m1 "IDENT reads 52480101" $(R11_BAD)/sim/run*.log | head -1 | grep . \
	  || { echo "FAIL the bench failed without naming IDENT"; exit 1; }
	@echo "ok   the bench fails on a block code of 0x5248: $$(grep -c '^FAIL' $(R11_BAD)/sim.log) runs"

# every testbench run of release 1.1 in four-state simulation
release-1.1-sim: $(R11_SRC)/applied
	$(call four_state_bench,$(ECO)/design.json,$(R11)/sim)

# what the ECO changed in each level, and the report's failure on a cut layout
.PHONY: eco-report eco-report-fails
eco-report: $(foreach l,$(LEVELS),$(R11)/$(l)/final/$(l).def)
	@$(foreach l,$(LEVELS),python3 scripts/eco_report.py --level $(l) --base $(BUILD)/$(l)/final/$(l).def \
	  --eco $(R11)/$(l)/final/$(l).def --list 1000 > $(R11)/eco_report_$(l).txt &&) true
	@$(foreach l,$(LEVELS),head -n 16 $(R11)/eco_report_$(l).txt;)

eco-report-fails: $(R11)/rgn_path/final/rgn_path.def
	@sed '/^NETS /,$$d' $< > $(R11)/eco_report_cut.def
	@if python3 scripts/eco_report.py --level rgn_path --base $(BUILD)/rgn_path/final/rgn_path.def \
	  --eco $(R11)/eco_report_cut.def > $(R11)/eco_report_cut.txt 2>&1; then \
	  echo "FAIL the ECO report passed a layout without nets"; exit 1; \
	else echo "ok   the ECO report fails on a layout without nets: $$(tail -n 1 $(R11)/eco_report_cut.txt)"; fi

.PHONY: release-1.1-gate release-1.1-scan
release-1.1-gate: release-1.1
	$(MAKE) --no-print-directory $(R11_GIVEN) gate

release-1.1-scan: release-1.1
	$(MAKE) --no-print-directory $(R11_GIVEN) scan-check scan-sim

release-1.1: $(foreach l,$(LEVELS),$(R11)/$(l)/final/$(l).gds) $(R11_VIEWS) $(R11)/rgn_top/synth/rgn_top.v \
  $(R11)/rgn_path/synth/rgn_path.v
endif

# release 1.2: release 1.1's routed top with metal and vias changed by scripted stages on its
# database; the partition is release 1.1's, and its sources are rebuilt in build/release_1_2/src
ECO12 := eco/release_1_2
R12 := $(BUILD)/release_1_2
RTL_1_2_top := $(RTL_1_2)
RTL_1_2_path := $(filter-out $(call top_files,$(RTL_1_2)),$(RTL_1_2))
R12_TOP := $(R12)/rgn_top

.PHONY: release-1.2 release-1.2-synth release-1.2-gate release-1.2-scan release-1.2-sim handoff-1.1
ifndef LAYOUTS_GIVEN

# the top's RTL of release 1.2, for the comparisons of the changed layout with it
$(R12_TOP)/synth/inputs.sha: $(RTL_1_2_top) $(SDC_FILES_rgn_top) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) \
  $(SRAM_LEFS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(R12_TOP)/synth/rgn_top.v: $(R12_TOP)/synth/inputs.sha
	rm -rf $(R12_TOP)/synth/stages
	$(call synthesize,rgn_top,$@,$(SDC_rgn_top),$(R12_TOP)/synth/stages,$(RTL_1_2_top)) \
	  > $(R12_TOP)/synth/synth.log 2>&1

release-1.2-synth: $(R12_TOP)/synth/rgn_top.v

# the partition is release 1.1's: a copy of its layout and views, which its frozen check
# compares with release 1.1's own
R11_PATH_FILES := $(R11)/rgn_path/final/rgn_path.def $(R11)/rgn_path/final/rgn_path.gds \
  $(R11)/rgn_path/views/rgn_path.lef $(foreach c,$(VIEW_CORNERS),$(R11)/rgn_path/views/rgn_path_$(c).lib) \
  $(R11)/rgn_path/synth/rgn_path.v
R12_PATH := $(R12)/rgn_path
$(R12_PATH)/copied: $(R11_PATH_FILES)
	rm -rf $(R12_PATH) && mkdir -p $(R12_PATH)
	cp -a $(R11)/rgn_path/final $(R11)/rgn_path/views $(R11)/rgn_path/synth $(R12_PATH)/
	touch $@

# connect the spare and the tie cells, route the touched nets with every other wire held,
# and take their wiring into the layout
$(R12_TOP)/connect/inputs.sha: $(R11)/rgn_top/final/rgn_top.def $(ECO12)/connect.tcl $(FLOW_COMMON) \
  flow/rgn_top/setup.tcl $(R12_PATH)/copied FORCE
	$(stamp)

$(R12_TOP)/connect/rgn_top.def: $(R12_TOP)/connect/inputs.sha
	LEVEL=rgn_top BUILD=$(R12) BASE=$(R11)/rgn_top/final/rgn_top.odb $(call layout,$(ECO12)/connect.tcl) \
	  > $(R12_TOP)/connect/connect.log 2>&1

$(R12_TOP)/route/inputs.sha: $(R12_TOP)/connect/rgn_top.def $(ECO12)/route.tcl $(FLOW_COMMON) \
  flow/common/rc.tcl flow/rgn_top/setup.tcl FORCE
	$(stamp)

$(R12_TOP)/route/rgn_top.def: $(R12_TOP)/route/inputs.sha
	LEVEL=rgn_top BUILD=$(R12) $(call layout,$(ECO12)/route.tcl) > $(R12_TOP)/route/route.log 2>&1

$(R12_TOP)/splice/rgn_top.def: $(R12_TOP)/route/rgn_top.def scripts/splice_nets.py
	mkdir -p $(@D)
	python3 scripts/splice_nets.py --base $(R12_TOP)/connect/rgn_top.def --routed $< \
	  --nets $(R12_TOP)/connect/touched.txt --out $@ > $(R12_TOP)/splice/splice.log

$(R12_TOP)/final/inputs.sha: $(R12_TOP)/splice/rgn_top.def $(ECO12)/finish.tcl flow/common/extract.tcl \
  flow/common/final_timing.tcl flow/common/report.tcl flow/common/rc.tcl $(SDC_FILES_rgn_top) FORCE
	$(stamp)

$(R12_TOP)/final/rgn_top.def: $(R12_TOP)/final/inputs.sha
	LEVEL=rgn_top BUILD=$(R12) $(call layout,$(ECO12)/finish.tcl) > $(R12_TOP)/final/finish.log 2>&1
	LEVEL=rgn_top BUILD=$(R12) STAGE=final OUT=$(R12_TOP)/final $(call extract,flow/common/extract.tcl) \
	  > $(R12_TOP)/final/extract.log 2>&1
	LEVEL=rgn_top BUILD=$(R12) SDC=$(SDC_rgn_top) CORNERS="$(TREE_CORNERS)" $(call layout,flow/common/final_timing.tcl) \
	  > $(R12_TOP)/final/timing.log 2>&1

$(R12_TOP)/final/rgn_top.odb $(R12_TOP)/final/rgn_top.v: $(R12_TOP)/final/rgn_top.def ;
$(foreach c,slow typ fast,$(R12_TOP)/final/rgn_top_$(c).spef): $(R12_TOP)/final/rgn_top.def ;

GDS_R12_rgn_top := $(filter-out $(BUILD)/rgn_path/final/rgn_path.gds,$(GDS_rgn_top)) $(R11)/rgn_path/final/rgn_path.gds
LEFS_R12_rgn_top := $(filter-out $(BUILD)/rgn_path/views/rgn_path.lef,$(LEFS_rgn_top)) $(R11)/rgn_path/views/rgn_path.lef

$(R12_TOP)/final/rgn_top.gds: $(R12_TOP)/final/rgn_top.def scripts/gds_merge.py $(GDS_R12_rgn_top)
	$(PYTHON) scripts/gds_merge.py --def $< --top rgn_top --map $(PLATFORM)/sg13g2.map --out $@ --nofill-keepout \
	  $(foreach f,$(TECH_LEF) $(CELL_LEF) $(LEFS_R12_rgn_top),--lef $(f)) $(foreach f,$(GDS_R12_rgn_top),--gds $(f)) \
	  > $(R12_TOP)/final/gds.log 2>&1

# the top's views, one corner a session, in func and in shift
$(R12_TOP)/views/rgn_top.lef: $(R12_TOP)/final/rgn_top.def flow/common/views.tcl
	mkdir -p $(R12_TOP)/views
	LEVEL=rgn_top BUILD=$(R12) SDC=$(SDC_rgn_top) CORNER=slow $(call layout,flow/common/views.tcl) \
	  > $(R12_TOP)/views/slow.log 2>&1

$(R12_TOP)/views/rgn_top_slow_1p08V_125C.lib: $(R12_TOP)/views/rgn_top.lef ;

$(R12_TOP)/views/rgn_top_%.lib: $(R12_TOP)/final/rgn_top.def flow/common/views.tcl
	mkdir -p $(R12_TOP)/views
	LEVEL=rgn_top BUILD=$(R12) SDC=$(SDC_rgn_top) CORNER=$(firstword $(subst _, ,$*)) \
	  $(call layout,flow/common/views.tcl) > $(R12_TOP)/views/$(firstword $(subst _, ,$*)).log 2>&1

$(R12_TOP)/views/rgn_top_shift_%.lib: $(R12_TOP)/final/rgn_top.def flow/common/views.tcl
	mkdir -p $(R12_TOP)/views
	LEVEL=rgn_top BUILD=$(R12) SDC=sdc/rgn_top_shift.sdc MODE=shift CORNER=$(firstword $(subst _, ,$*)) \
	  $(call layout,flow/common/views.tcl) > $(R12_TOP)/views/shift_$(firstword $(subst _, ,$*)).log 2>&1

R12_VIEWS := $(R12_TOP)/views/rgn_top.lef $(foreach c,$(VIEW_CORNERS),$(R12_TOP)/views/rgn_top_$(c).lib \
  $(R12_TOP)/views/rgn_top_shift_$(c).lib)

# each new connection: driver, length, delay and the slack through it, one mode and corner a session
R12_REPORTS := $(foreach m,func shift,$(foreach c,slow typ fast,$(R12_TOP)/final/connections_$(m)_$(c).txt))
$(R12_TOP)/final/connections_%.txt: $(R12_TOP)/final/rgn_top.def $(ECO12)/report.tcl
	LEVEL=rgn_top BUILD=$(R12) SDC=sdc/rgn_top_$(word 1,$(subst _, ,$*)).sdc MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) $(call layout_check,$(ECO12)/report.tcl) > $(R12_TOP)/final/connections_$*.log 2>&1

release-1.2: $(R12_TOP)/final/rgn_top.gds $(R12_VIEWS) $(R12_TOP)/synth/rgn_top.v $(R12_PATH)/copied $(R12_REPORTS)
	@cat $(R12_REPORTS) | grep -v '^mode' | sort -u

# checks of the changed layouts in their own build tree, against the RTL and testbench of 1.2
R12_GIVEN := BUILD=$(R12) LAYOUTS_GIVEN=1 SIGNOFF_SUFFIX=_1_2 RTL_rgn_top="$(RTL_1_2_top)" \
  RTL_rgn_path="$(RTL_1_2_path)" GATE_BENCH=$(R12_SRC)/tb/rgn_tb.sv EQUIVALENCE_DROP='spare_*'

release-1.2-gate: release-1.2
	$(MAKE) --no-print-directory $(R12_GIVEN) gate

release-1.2-scan: release-1.2
	$(MAKE) --no-print-directory $(R12_GIVEN) scan-check scan-sim

# the views of release 1.1 for the chip, in build/release_1_1/handoff
handoff-1.1: release-1.1
	$(MAKE) --no-print-directory $(R11_GIVEN) handoff
endif

# each level's GDS against release 1.1's, where only metal and vias may differ; the partition's
# files are release 1.1's own
.PHONY: layer-compare-1.2
layer-compare-1.2: release-1.2
	cmp $(R11)/rgn_path/final/rgn_path.def $(R12)/rgn_path/final/rgn_path.def
	cmp $(R11)/rgn_path/final/rgn_path.gds $(R12)/rgn_path/final/rgn_path.gds
	$(MAKE) --no-print-directory layer-compare LAYER_COMPARE=$(BUILD)/layer_compare_1_2 LAYER_OPTIONS=--metal-only \
	  $(foreach l,$(LEVELS),LAYER_BASE_$(l)=$(R11)/$(l)/final/$(l).gds LAYER_ECO_$(l)=$(R12)/$(l)/final/$(l).gds)

# what the change did to each level against release 1.1, where only the touched nets may move
.PHONY: eco-report-1.2 chip-view-compare-1.2
eco-report-1.2: release-1.2
	@$(foreach l,$(LEVELS),python3 scripts/eco_report.py --level $(l) --base $(R11)/$(l)/final/$(l).def \
	  --eco $(R12)/$(l)/final/$(l).def --list 1000 > $(R12)/eco_report_$(l).txt &&) true
	@$(foreach l,$(LEVELS),head -n 16 $(R12)/eco_report_$(l).txt;)

# the chip's view of release 1.2 against release 1.1's; the change reaches the read data of
# IDENT's bits 0 and 1 and the fabric clock's minimum period, which the path through the
# hold-off multiplexer now sets
chip-view-compare-1.2:
	$(MAKE) --no-print-directory chip-view-compare CHIP_VIEW=$(BUILD)/chip_view_1_2 CHIP_VIEW_BASE=$(R11)/handoff \
	  CHIP_VIEW_ECO=$(R12)/handoff CHIP_VIEW_BASE_LABEL="release 1.1" CHIP_VIEW_ECO_LABEL="release 1.2" \
	  CHIP_VIEW_REACH='ahb_hrdata[[]0[]] ahb_hrdata[[]1[]] fabric_clk'

# every testbench run of release 1.2 in four-state simulation
release-1.2-sim: $(R12_SRC)/applied
	$(call four_state_bench,$(ECO12)/design.json,$(R12)/sim)

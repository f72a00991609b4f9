# release 2.4: main's RTL, as release 2.3's, in release 2.0's compact outline, laid out with
# release 2.3's settings and steps (flow/LEVEL/release_2_4.tcl and flow/release_2_4/ read release
# 2.3's) and the top's own aim of the partitions' clock pins, in build/release_2_4
R24 := $(BUILD)/release_2_4
RTL_rgn_top_2_4 := $(MAIN_RTL)
RTL_rgn_path_2_4 := $(filter-out $(call top_files,$(MAIN_RTL)),$(MAIN_RTL))
SDC_rgn_path_2_4 := $(SDC_rgn_path)
SDC_rgn_top_2_4 := $(SDC_rgn_top)
SDC_FILES_rgn_path_2_4 = $(SDC_FILES_rgn_path)
SDC_FILES_rgn_top_2_4 = $(SDC_FILES_rgn_top)
TREE_SDC_rgn_path_2_4 = $(TREE_SDC_rgn_path)
TREE_SDC_rgn_top_2_4 = $(TREE_SDC_rgn_top)

FLOORPLAN_STEPS_2_4 := flow/release_2_4/floorplan.tcl
RELEASE_INPUTS_rgn_path_2_4 := $(RELEASE_INPUTS_rgn_path_2_3) $(wildcard flow/release_2_4/*.tcl flow/rgn_path/release_2_4*.tcl)
RELEASE_INPUTS_rgn_top_2_4 := $(RELEASE_INPUTS_rgn_top_2_3) $(wildcard flow/release_2_4/*.tcl flow/rgn_top/release_2_4*.tcl)

GDS_rgn_path_2_4 := $(GDS_rgn_path)
GDS_rgn_top_2_4 := $(filter-out $(BUILD)/rgn_path/final/rgn_path.gds,$(GDS_rgn_top)) $(R24)/rgn_path/final/rgn_path.gds
LEFS_rgn_path_2_4 := $(LEFS_rgn_path)
LEFS_rgn_top_2_4 := $(filter-out $(BUILD)/rgn_path/views/rgn_path.lef,$(LEFS_rgn_top)) $(R24)/rgn_path/views/rgn_path.lef
PARTITION_VIEWS_2_4 := $(R24)/rgn_path/views/rgn_path.lef \
  $(foreach c,$(VIEW_CORNERS),$(R24)/rgn_path/views/rgn_path_$(c).lib)
TOP_VIEWS_2_4 := $(R24)/rgn_top/views/rgn_top.lef \
  $(foreach c,$(VIEW_CORNERS),$(R24)/rgn_top/views/rgn_top_$(c).lib $(R24)/rgn_top/views/rgn_top_shift_$(c).lib)

# checks of release 2.4's layouts in their own build tree
R24_GIVEN := BUILD=$(R24) LAYOUTS_GIVEN=1 SIGNOFF_SUFFIX=_2_4 RTL_rgn_top="$(RTL_rgn_top_2_4)" \
  RTL_rgn_path="$(RTL_rgn_path_2_4)" GATE_BENCH=tb/rgn_tb.sv EQUIVALENCE_DROP='spare_*' RELEASE=2.4 RESET_ENABLE_PATH=1 \
  MACRO_LEAD_BAND_slow="0.18 0.9"
LEFS_2_4 := $(CELL_LEF) $(SRAM_LEFS) $(R24)/rgn_path/views/rgn_path.lef

# the checks that make signoff adds for release 2.4, as for release 2.3: release 2.2's sources as
# its commit holds them, the partition's macros held off during reset, the port-level tests of the
# repairs of releases 2.2 and 2.3, which pass on main's RTL and fail on release 2.1's and 2.2's,
# and the top's behind_joint_inputs marks
RELEASE_2_4_CHECKS := release-2.2-sources macro-hold macro-hold-fails edge-cases edge-cases-fails joint-inputs-2.4 \
  joint-inputs-fails

.PHONY: release-2.4 release-2.4-checks release-2.4-floorplan release-2.4-utilization spare-share-2.4 \
  release-2.4-scan release-2.4-views release-2.4-gate handoff-2.4 chip-view-compare-2.4 chip-view-compare-2.4-fails
ifndef LAYOUTS_GIVEN

release-2.4: $(R24)/rgn_top/final/rgn_top.gds $(R24)/rgn_path/final/rgn_path.gds $(PARTITION_VIEWS_2_4) \
  $(TOP_VIEWS_2_4)
	@$(foreach l,$(LEVELS),echo "$(l) final: $$(paste -s -d ' ' $(R24)/$(l)/final/figures.txt)";)

release-2.4-floorplan: release-2.4
	$(MAKE) --no-print-directory $(R24_GIVEN) ci-floorplan ci-floorplan-fails

release-2.4-utilization: release-2.4
	$(MAKE) --no-print-directory $(R24_GIVEN) utilization utilization-fails

spare_share_2_4 = python3 scripts/spare_share.py --def $(1) $(foreach f,$(LEFS_2_4),--lef $(f)) --low 1.5 --high 2.0

spare-share-2.4: release-2.4
	@status=0; $(foreach l,$(LEVELS),$(call spare_share_2_4,$(R24)/$(l)/final/$(l).def) || status=1;) exit $$status

release-2.4-scan: release-2.4
	$(MAKE) --no-print-directory $(R24_GIVEN) scan-check scan-sim scan-description

release-2.4-views: release-2.4
	$(MAKE) --no-print-directory $(R24_GIVEN) views-check views-check-fails

release-2.4-gate: release-2.4
	$(MAKE) --no-print-directory $(R24_GIVEN) gate

handoff-2.4: release-2.4
	$(MAKE) --no-print-directory $(R24_GIVEN) handoff

endif

# any of the project's checks on release 2.4's layouts: make release-2.4-checks CHECKS="flat-timing sram-slack"
release-2.4-checks:
	$(MAKE) --no-print-directory -k $(R24_GIVEN) $(CHECKS)

# the chip's view of release 2.4 against release 2.0's hand-off: outline, pins, pin order and
# abstracts stay, and every Liberty arc may move, since both levels are laid out again
chip-view-compare-2.4:
	$(MAKE) --no-print-directory chip-view-compare CHIP_VIEW=$(BUILD)/chip_view_2_4 CHIP_VIEW_BASE=$(R20)/handoff \
	  CHIP_VIEW_ECO=$(R24)/handoff CHIP_VIEW_BASE_LABEL="release 2.0" CHIP_VIEW_ECO_LABEL="release 2.4" \
	  CHIP_VIEW_REACH='*'

# the cases of the timing-model writer's behind_joint_inputs on release 2.4's views
chip-view-compare-2.4-fails:
	$(MAKE) --no-print-directory chip-view-joint-fails CHIP_VIEW=$(BUILD)/chip_view_2_4 CHIP_VIEW_BASE=$(R20)/handoff \
	  CHIP_VIEW_ECO=$(R24)/handoff

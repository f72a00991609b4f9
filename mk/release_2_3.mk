# release 2.3: main's RTL in release 2.0's compact outline, laid out with release 2.1's settings
# and steps (flow/LEVEL/release_2_3.tcl and flow/release_2_3/ read release 2.2's, which read
# release 2.1's) and the changes to the partition's clock tree in flow/release_2_3/ in
# build/release_2_3
R23 := $(BUILD)/release_2_3
RTL_rgn_top_2_3 := $(MAIN_RTL)
RTL_rgn_path_2_3 := $(filter-out $(call top_files,$(MAIN_RTL)),$(MAIN_RTL))
SDC_rgn_path_2_3 := $(SDC_rgn_path)
SDC_rgn_top_2_3 := $(SDC_rgn_top)
SDC_FILES_rgn_path_2_3 = $(SDC_FILES_rgn_path)
SDC_FILES_rgn_top_2_3 = $(SDC_FILES_rgn_top)
TREE_SDC_rgn_path_2_3 = $(TREE_SDC_rgn_path)
TREE_SDC_rgn_top_2_3 = $(TREE_SDC_rgn_top)

FLOORPLAN_STEPS_2_3 := flow/release_2_3/floorplan.tcl
RELEASE_INPUTS_rgn_path_2_3 := $(RELEASE_INPUTS_rgn_path_2_2) $(wildcard flow/release_2_3/*.tcl flow/rgn_path/release_2_3*.tcl)
RELEASE_INPUTS_rgn_top_2_3 := $(RELEASE_INPUTS_rgn_top_2_2) $(wildcard flow/release_2_3/*.tcl flow/rgn_top/release_2_3*.tcl)

GDS_rgn_path_2_3 := $(GDS_rgn_path)
GDS_rgn_top_2_3 := $(filter-out $(BUILD)/rgn_path/final/rgn_path.gds,$(GDS_rgn_top)) $(R23)/rgn_path/final/rgn_path.gds
LEFS_rgn_path_2_3 := $(LEFS_rgn_path)
LEFS_rgn_top_2_3 := $(filter-out $(BUILD)/rgn_path/views/rgn_path.lef,$(LEFS_rgn_top)) $(R23)/rgn_path/views/rgn_path.lef
PARTITION_VIEWS_2_3 := $(R23)/rgn_path/views/rgn_path.lef \
  $(foreach c,$(VIEW_CORNERS),$(R23)/rgn_path/views/rgn_path_$(c).lib)
TOP_VIEWS_2_3 := $(R23)/rgn_top/views/rgn_top.lef \
  $(foreach c,$(VIEW_CORNERS),$(R23)/rgn_top/views/rgn_top_$(c).lib $(R23)/rgn_top/views/rgn_top_shift_$(c).lib)

# checks of release 2.3's layouts in their own build tree
R23_GIVEN := BUILD=$(R23) LAYOUTS_GIVEN=1 SIGNOFF_SUFFIX=_2_3 RTL_rgn_top="$(RTL_rgn_top_2_3)" \
  RTL_rgn_path="$(RTL_rgn_path_2_3)" GATE_BENCH=tb/rgn_tb.sv EQUIVALENCE_DROP='spare_*' RELEASE=2.3 RESET_ENABLE_PATH=1 \
  MACRO_LEAD_BAND_slow="0.18 0.9"
LEFS_2_3 := $(CELL_LEF) $(SRAM_LEFS) $(R23)/rgn_path/views/rgn_path.lef

# the checks that release 2.3 adds to make signoff: release 2.2's sources as its commit holds
# them, the partition's macros held off during reset, and the port-level tests of the repairs of
# releases 2.2 and 2.3, which pass on main's RTL and fail on release 2.1's and 2.2's
RELEASE_2_3_CHECKS := release-2.2-sources macro-hold macro-hold-fails edge-cases edge-cases-fails joint-inputs-2.3 \
  joint-inputs-fails-2.3

.PHONY: release-2.3 release-2.3-checks release-2.3-floorplan release-2.3-utilization spare-share-2.3 \
  release-2.3-scan release-2.3-views release-2.3-gate handoff-2.3 chip-view-compare-2.3 chip-view-compare-2.3-fails
ifndef LAYOUTS_GIVEN

release-2.3: $(R23)/rgn_top/final/rgn_top.gds $(R23)/rgn_path/final/rgn_path.gds $(PARTITION_VIEWS_2_3) \
  $(TOP_VIEWS_2_3)
	@$(foreach l,$(LEVELS),echo "$(l) final: $$(paste -s -d ' ' $(R23)/$(l)/final/figures.txt)";)

release-2.3-floorplan: release-2.3
	$(MAKE) --no-print-directory $(R23_GIVEN) ci-floorplan ci-floorplan-fails

release-2.3-utilization: release-2.3
	$(MAKE) --no-print-directory $(R23_GIVEN) utilization utilization-fails

spare_share_2_3 = python3 scripts/spare_share.py --def $(1) $(foreach f,$(LEFS_2_3),--lef $(f)) --low 1.5 --high 2.0

spare-share-2.3: release-2.3
	@status=0; $(foreach l,$(LEVELS),$(call spare_share_2_3,$(R23)/$(l)/final/$(l).def) || status=1;) exit $$status

release-2.3-scan: release-2.3
	$(MAKE) --no-print-directory $(R23_GIVEN) scan-check scan-sim scan-description

release-2.3-views: release-2.3
	$(MAKE) --no-print-directory $(R23_GIVEN) views-check views-check-fails

release-2.3-gate: release-2.3
	$(MAKE) --no-print-directory $(R23_GIVEN) gate

handoff-2.3: release-2.3
	$(MAKE) --no-print-directory $(R23_GIVEN) handoff

endif

# any of the project's checks on release 2.3's layouts: make release-2.3-checks CHECKS="flat-timing sram-slack"
release-2.3-checks:
	$(MAKE) --no-print-directory -k $(R23_GIVEN) $(CHECKS)

# the chip's view of release 2.3 against release 2.0's hand-off: outline, pins, pin order and
# abstracts stay, and every Liberty arc may move, since both levels are laid out again
chip-view-compare-2.3:
	$(MAKE) --no-print-directory chip-view-compare CHIP_VIEW=$(BUILD)/chip_view_2_3 CHIP_VIEW_BASE=$(R20)/handoff \
	  CHIP_VIEW_ECO=$(R23)/handoff CHIP_VIEW_BASE_LABEL="release 2.0" CHIP_VIEW_ECO_LABEL="release 2.3" \
	  CHIP_VIEW_REACH='*'

# the cases of the timing-model writer's behind_joint_inputs on release 2.3's views
chip-view-compare-2.3-fails:
	$(MAKE) --no-print-directory chip-view-joint-fails CHIP_VIEW=$(BUILD)/chip_view_2_3 CHIP_VIEW_BASE=$(R20)/handoff \
	  CHIP_VIEW_ECO=$(R23)/handoff

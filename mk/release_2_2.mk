# release 2.2: its own RTL, recovered from main's (mk/sources.mk), in release 2.0's compact
# outline, laid out with release 2.1's settings and steps (flow/LEVEL/release_2_2.tcl and
# flow/release_2_2/ read release 2.1's) in build/release_2_2
R22 := $(BUILD)/release_2_2
RTL_rgn_top_2_2 := $(patsubst rtl/%,$(R22_SRC)/rtl/%,$(MAIN_RTL))
RTL_rgn_path_2_2 := $(filter-out $(call top_files,$(RTL_rgn_top_2_2)),$(RTL_rgn_top_2_2))
SDC_rgn_path_2_2 := $(SDC_rgn_path)
SDC_rgn_top_2_2 := $(SDC_rgn_top)
SDC_FILES_rgn_path_2_2 = $(SDC_FILES_rgn_path)
SDC_FILES_rgn_top_2_2 = $(SDC_FILES_rgn_top)
TREE_SDC_rgn_path_2_2 = $(TREE_SDC_rgn_path)
TREE_SDC_rgn_top_2_2 = $(TREE_SDC_rgn_top)

FLOORPLAN_STEPS_2_2 := flow/release_2_2/floorplan.tcl
RELEASE_INPUTS_rgn_path_2_2 := $(RELEASE_INPUTS_rgn_path_2_1) $(wildcard flow/release_2_2/*.tcl flow/rgn_path/release_2_2*.tcl)
RELEASE_INPUTS_rgn_top_2_2 := $(RELEASE_INPUTS_rgn_top_2_1) $(wildcard flow/release_2_2/*.tcl flow/rgn_top/release_2_2*.tcl)

GDS_rgn_path_2_2 := $(GDS_rgn_path)
GDS_rgn_top_2_2 := $(filter-out $(BUILD)/rgn_path/final/rgn_path.gds,$(GDS_rgn_top)) $(R22)/rgn_path/final/rgn_path.gds
LEFS_rgn_path_2_2 := $(LEFS_rgn_path)
LEFS_rgn_top_2_2 := $(filter-out $(BUILD)/rgn_path/views/rgn_path.lef,$(LEFS_rgn_top)) $(R22)/rgn_path/views/rgn_path.lef
PARTITION_VIEWS_2_2 := $(R22)/rgn_path/views/rgn_path.lef \
  $(foreach c,$(VIEW_CORNERS),$(R22)/rgn_path/views/rgn_path_$(c).lib)
TOP_VIEWS_2_2 := $(R22)/rgn_top/views/rgn_top.lef \
  $(foreach c,$(VIEW_CORNERS),$(R22)/rgn_top/views/rgn_top_$(c).lib $(R22)/rgn_top/views/rgn_top_shift_$(c).lib)

# checks of release 2.2's layouts in their own build tree
R22_GIVEN := BUILD=$(R22) LAYOUTS_GIVEN=1 SIGNOFF_SUFFIX=_2_2 RTL_rgn_top="$(RTL_rgn_top_2_2)" \
  RTL_rgn_path="$(RTL_rgn_path_2_2)" GATE_BENCH=tb/rgn_tb.sv EQUIVALENCE_DROP='spare_*' RELEASE=2.2 RESET_ENABLE_PATH=1 \
  MACRO_LEAD_BAND_slow="0.18 0.9"
LEFS_2_2 := $(CELL_LEF) $(SRAM_LEFS) $(R22)/rgn_path/views/rgn_path.lef

# the checks that release 2.2 adds to make signoff-2.2: release 2.1's sources as its commit holds
# them, the partition's macros held off during reset, and the port-level tests of release 2.2's
# repairs, which pass on release 2.2's RTL and fail on release 2.1's
RELEASE_2_2_CHECKS := release-2.1-sources macro-hold macro-hold-fails edge-cases-2.2 edge-cases-fails-2.1

.PHONY: release-2.2 release-2.2-checks release-2.2-floorplan release-2.2-utilization spare-share-2.2 \
  release-2.2-scan release-2.2-views release-2.2-gate handoff-2.2 chip-view-compare-2.2 chip-view-compare-2.2-fails
ifndef LAYOUTS_GIVEN

release-2.2: $(R22)/rgn_top/final/rgn_top.gds $(R22)/rgn_path/final/rgn_path.gds $(PARTITION_VIEWS_2_2) \
  $(TOP_VIEWS_2_2)
	@$(foreach l,$(LEVELS),echo "$(l) final: $$(paste -s -d ' ' $(R22)/$(l)/final/figures.txt)";)

release-2.2-floorplan: release-2.2
	$(MAKE) --no-print-directory $(R22_GIVEN) ci-floorplan ci-floorplan-fails

release-2.2-utilization: release-2.2
	$(MAKE) --no-print-directory $(R22_GIVEN) utilization utilization-fails

spare_share_2_2 = python3 scripts/spare_share.py --def $(1) $(foreach f,$(LEFS_2_2),--lef $(f)) --low 1.5 --high 2.0

spare-share-2.2: release-2.2
	@status=0; $(foreach l,$(LEVELS),$(call spare_share_2_2,$(R22)/$(l)/final/$(l).def) || status=1;) exit $$status

release-2.2-scan: release-2.2
	$(MAKE) --no-print-directory $(R22_GIVEN) scan-check scan-sim scan-description

release-2.2-views: release-2.2
	$(MAKE) --no-print-directory $(R22_GIVEN) views-check views-check-fails

release-2.2-gate: release-2.2
	$(MAKE) --no-print-directory $(R22_GIVEN) gate

handoff-2.2: release-2.2
	$(MAKE) --no-print-directory $(R22_GIVEN) handoff

endif

# any of the project's checks on release 2.2's layouts: make release-2.2-checks CHECKS="flat-timing sram-slack"
release-2.2-checks:
	$(MAKE) --no-print-directory -k $(R22_GIVEN) $(CHECKS)

# the chip's view of release 2.2 against release 2.0's hand-off: outline, pins, pin order and
# abstracts stay, and every Liberty arc may move, since both levels are laid out again
chip-view-compare-2.2:
	$(MAKE) --no-print-directory chip-view-compare CHIP_VIEW=$(BUILD)/chip_view_2_2 CHIP_VIEW_BASE=$(R20)/handoff \
	  CHIP_VIEW_ECO=$(R22)/handoff CHIP_VIEW_BASE_LABEL="release 2.0" CHIP_VIEW_ECO_LABEL="release 2.2" \
	  CHIP_VIEW_REACH='*'

# the cases of the timing-model writer's behind_joint_inputs on release 2.2's views
chip-view-compare-2.2-fails:
	$(MAKE) --no-print-directory chip-view-joint-fails CHIP_VIEW=$(BUILD)/chip_view_2_2 CHIP_VIEW_BASE=$(R20)/handoff \
	  CHIP_VIEW_ECO=$(R22)/handoff

# release 2.1: its own RTL, recovered from main's (mk/sources.mk), in release 2.0's compact
# outline, both levels laid out by the level and release_views macros of the Makefile in
# build/release_2_1, with the settings in flow/LEVEL/release_2_1*.tcl and the steps in
# flow/release_2_1/, which repeat release 2.0's
R21 := $(BUILD)/release_2_1
RTL_rgn_top_2_1 := $(patsubst rtl/%,$(R21_SRC)/rtl/%,$(MAIN_RTL))
RTL_rgn_path_2_1 := $(filter-out $(call top_files,$(RTL_rgn_top_2_1)),$(RTL_rgn_top_2_1))
SDC_rgn_path_2_1 := $(SDC_rgn_path)
SDC_rgn_top_2_1 := $(SDC_rgn_top)
SDC_FILES_rgn_path_2_1 = $(SDC_FILES_rgn_path)
SDC_FILES_rgn_top_2_1 = $(SDC_FILES_rgn_top)
TREE_SDC_rgn_path_2_1 = $(TREE_SDC_rgn_path)
TREE_SDC_rgn_top_2_1 = $(TREE_SDC_rgn_top)

FLOORPLAN_STEPS_2_1 := flow/release_2_1/floorplan.tcl
RELEASE_INPUTS_rgn_path_2_1 := flow/release_2_0/outline.tcl $(wildcard flow/release_1_3/*.tcl flow/release_2_0/*.tcl \
  flow/release_2_1/*.tcl flow/rgn_path/release_1_3*.tcl flow/rgn_path/release_2_0*.tcl flow/rgn_path/release_2_1*.tcl)
RELEASE_INPUTS_rgn_top_2_1 := flow/release_2_0/outline.tcl $(wildcard flow/release_1_3/*.tcl flow/release_2_0/*.tcl \
  flow/release_2_1/*.tcl flow/rgn_top/release_1_3*.tcl flow/rgn_top/release_2_0*.tcl flow/rgn_top/release_2_1*.tcl)

GDS_rgn_path_2_1 := $(GDS_rgn_path)
GDS_rgn_top_2_1 := $(filter-out $(BUILD)/rgn_path/final/rgn_path.gds,$(GDS_rgn_top)) $(R21)/rgn_path/final/rgn_path.gds
LEFS_rgn_path_2_1 := $(LEFS_rgn_path)
LEFS_rgn_top_2_1 := $(filter-out $(BUILD)/rgn_path/views/rgn_path.lef,$(LEFS_rgn_top)) $(R21)/rgn_path/views/rgn_path.lef
PARTITION_VIEWS_2_1 := $(R21)/rgn_path/views/rgn_path.lef \
  $(foreach c,$(VIEW_CORNERS),$(R21)/rgn_path/views/rgn_path_$(c).lib)
TOP_VIEWS_2_1 := $(R21)/rgn_top/views/rgn_top.lef \
  $(foreach c,$(VIEW_CORNERS),$(R21)/rgn_top/views/rgn_top_$(c).lib $(R21)/rgn_top/views/rgn_top_shift_$(c).lib)

# checks of release 2.1's layouts in their own build tree
R21_GIVEN := BUILD=$(R21) LAYOUTS_GIVEN=1 SIGNOFF_SUFFIX=_2_1 RTL_rgn_top="$(RTL_rgn_top_2_1)" \
  RTL_rgn_path="$(RTL_rgn_path_2_1)" GATE_BENCH=tb/rgn_tb.sv EQUIVALENCE_DROP='spare_*' RELEASE=2.1 RESET_ENABLE_PATH=1 \
  MACRO_LEAD_BAND_slow="0.18 0.9"
LEFS_2_1 := $(CELL_LEF) $(SRAM_LEFS) $(R21)/rgn_path/views/rgn_path.lef

# the checks that release 2.1 adds to make signoff: release 2.0 rebuilt as its record, and the
# partition's macros held off during reset
RELEASE_2_1_CHECKS := release-2.0-identical macro-hold macro-hold-fails

.PHONY: release-2.1 release-2.1-checks release-2.1-floorplan release-2.1-utilization spare-share-2.1 \
  release-2.1-scan release-2.1-views release-2.1-gate
ifndef LAYOUTS_GIVEN

release-2.1: $(R21)/rgn_top/final/rgn_top.gds $(R21)/rgn_path/final/rgn_path.gds $(PARTITION_VIEWS_2_1) \
  $(TOP_VIEWS_2_1)
	@$(foreach l,$(LEVELS),echo "$(l) final: $$(paste -s -d ' ' $(R21)/$(l)/final/figures.txt)";)

release-2.1-floorplan: release-2.1
	$(MAKE) --no-print-directory $(R21_GIVEN) ci-floorplan ci-floorplan-fails

release-2.1-utilization: release-2.1
	$(MAKE) --no-print-directory $(R21_GIVEN) utilization utilization-fails

spare_share_2_1 = python3 scripts/spare_share.py --def $(1) $(foreach f,$(LEFS_2_1),--lef $(f)) --low 1.5 --high 2.0

spare-share-2.1: release-2.1
	@status=0; $(foreach l,$(LEVELS),$(call spare_share_2_1,$(R21)/$(l)/final/$(l).def) || status=1;) exit $$status

release-2.1-scan: release-2.1
	$(MAKE) --no-print-directory $(R21_GIVEN) scan-check scan-sim scan-description

release-2.1-views: release-2.1
	$(MAKE) --no-print-directory $(R21_GIVEN) views-check views-check-fails

release-2.1-gate: release-2.1
	$(MAKE) --no-print-directory $(R21_GIVEN) gate

endif

# any of the project's checks on release 2.1's layouts: make release-2.1-checks CHECKS="flat-timing sram-slack"
release-2.1-checks:
	$(MAKE) --no-print-directory -k $(R21_GIVEN) $(CHECKS)

# release 2.0's layouts, rebuilt from its own sources, against the SHA-256 of its release record
# (eco/release_2_0/layouts.sha256, typed in from the record "Release 2.0")
.PHONY: release-2.0-identical handoff-2.1 chip-view-compare-2.1
release-2.0-identical: release-2.0
	@cd $(R20) && sha256sum --check $(abspath eco/release_2_0/layouts.sha256)

ifndef LAYOUTS_GIVEN
handoff-2.1: release-2.1
	$(MAKE) --no-print-directory $(R21_GIVEN) handoff
endif

# the chip's view of release 2.1 against release 2.0's hand-off: outline, pins, pin order and
# abstracts stay, and every Liberty arc may move, since both levels are laid out again
chip-view-compare-2.1:
	$(MAKE) --no-print-directory chip-view-compare CHIP_VIEW=$(BUILD)/chip_view_2_1 CHIP_VIEW_BASE=$(R20)/handoff \
	  CHIP_VIEW_ECO=$(R21)/handoff CHIP_VIEW_BASE_LABEL="release 2.0" CHIP_VIEW_ECO_LABEL="release 2.1" \
	  CHIP_VIEW_REACH='*'

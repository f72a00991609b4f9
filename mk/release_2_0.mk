# release 2.0: release 1.3's RTL in the compact outline, both levels laid out by the level and
# release_views macros of the Makefile in build/release_2_0, with the settings in
# flow/LEVEL/release_2_0*.tcl and the steps in flow/release_2_0/
R20 := $(BUILD)/release_2_0
RTL_rgn_top_2_0 := $(RTL_rgn_top_1_3)
RTL_rgn_path_2_0 := $(RTL_rgn_path_1_3)
SDC_rgn_path_2_0 := $(SDC_rgn_path)
SDC_rgn_top_2_0 := $(SDC_rgn_top)
SDC_FILES_rgn_path_2_0 = $(SDC_FILES_rgn_path)
SDC_FILES_rgn_top_2_0 = $(SDC_FILES_rgn_top)
TREE_SDC_rgn_path_2_0 = $(TREE_SDC_rgn_path)
TREE_SDC_rgn_top_2_0 = $(TREE_SDC_rgn_top)

# the floorplan stage of its own, and release 1.3's steps, which it repeats
FLOORPLAN_STEPS_2_0 := flow/release_2_0/floorplan.tcl
RELEASE_INPUTS_rgn_path_2_0 := flow/release_2_0/outline.tcl $(wildcard flow/release_1_3/*.tcl \
  flow/rgn_path/release_1_3*.tcl flow/rgn_path/release_2_0*.tcl flow/release_2_0/*.tcl)
RELEASE_INPUTS_rgn_top_2_0 := flow/release_2_0/outline.tcl $(wildcard flow/release_1_3/*.tcl \
  flow/rgn_top/release_1_3*.tcl flow/rgn_top/release_2_0*.tcl flow/release_2_0/*.tcl)

GDS_rgn_path_2_0 := $(GDS_rgn_path)
GDS_rgn_top_2_0 := $(filter-out $(BUILD)/rgn_path/final/rgn_path.gds,$(GDS_rgn_top)) $(R20)/rgn_path/final/rgn_path.gds
LEFS_rgn_path_2_0 := $(LEFS_rgn_path)
LEFS_rgn_top_2_0 := $(filter-out $(BUILD)/rgn_path/views/rgn_path.lef,$(LEFS_rgn_top)) $(R20)/rgn_path/views/rgn_path.lef
PARTITION_VIEWS_2_0 := $(R20)/rgn_path/views/rgn_path.lef \
  $(foreach c,$(VIEW_CORNERS),$(R20)/rgn_path/views/rgn_path_$(c).lib)
TOP_VIEWS_2_0 := $(R20)/rgn_top/views/rgn_top.lef \
  $(foreach c,$(VIEW_CORNERS),$(R20)/rgn_top/views/rgn_top_$(c).lib $(R20)/rgn_top/views/rgn_top_shift_$(c).lib)

# checks of release 2.0's layouts in their own build tree
R20_GIVEN := BUILD=$(R20) LAYOUTS_GIVEN=1 SIGNOFF_SUFFIX=_2_0 RTL_rgn_top="$(RTL_rgn_top_2_0)" \
  RTL_rgn_path="$(RTL_rgn_path_2_0)" GATE_BENCH=tb/rgn_tb.sv EQUIVALENCE_DROP='spare_*' RELEASE=2.0

.PHONY: release-2.0 release-2.0-place release-2.0-groute release-2.0-outline
ifndef LAYOUTS_GIVEN

release-2.0: $(R20)/rgn_top/final/rgn_top.gds $(R20)/rgn_path/final/rgn_path.gds $(PARTITION_VIEWS_2_0) \
  $(TOP_VIEWS_2_0)
	@$(foreach l,$(LEVELS),echo "$(l) final: $$(paste -s -d ' ' $(R20)/$(l)/final/figures.txt)";)

# the outline from release 1.3's routed content at 72%; the result is committed
release-2.0-outline: release-1.3
	python3 scripts/outline.py --compact flow/release_2_0/outline.tcl \
	  $(foreach l,$(LEVELS),$(R13)/$(l)/final/figures.txt)

endif

# any of the project's checks on release 2.0's layouts: make release-2.0-checks CHECKS="flat-timing sram-slack"
.PHONY: release-2.0-checks
release-2.0-checks:
	$(MAKE) --no-print-directory -k $(R20_GIVEN) $(CHECKS)

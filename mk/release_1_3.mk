# release 1.3: both levels laid out again from main's sources by release 1.0's flow (the level
# and release_views macros of the Makefile) in build/release_1_3, with the release's settings in
# flow/LEVEL/release_1_3.tcl and its steps in flow/release_1_3/
R13 := $(BUILD)/release_1_3
RTL_rgn_top_1_3 := $(MAIN_RTL)
RTL_rgn_path_1_3 := $(filter-out $(call top_files,$(MAIN_RTL)),$(MAIN_RTL))

# constraints as release 1.0's; a constraint that release 1.3 alone needs goes into a file
# named here, since sdc/ is read by every release's stages
SDC_rgn_path_1_3 := $(SDC_rgn_path)
SDC_rgn_top_1_3 := $(SDC_rgn_top)
SDC_FILES_rgn_path_1_3 = $(SDC_FILES_rgn_path)
SDC_FILES_rgn_top_1_3 = $(SDC_FILES_rgn_top)
TREE_SDC_rgn_path_1_3 = $(TREE_SDC_rgn_path)
TREE_SDC_rgn_top_1_3 = $(TREE_SDC_rgn_top)

# the top places release 1.3's partition
GDS_rgn_path_1_3 := $(GDS_rgn_path)
GDS_rgn_top_1_3 := $(filter-out $(BUILD)/rgn_path/final/rgn_path.gds,$(GDS_rgn_top)) $(R13)/rgn_path/final/rgn_path.gds
LEFS_rgn_path_1_3 := $(LEFS_rgn_path)
LEFS_rgn_top_1_3 := $(filter-out $(BUILD)/rgn_path/views/rgn_path.lef,$(LEFS_rgn_top)) $(R13)/rgn_path/views/rgn_path.lef
PARTITION_VIEWS_1_3 := $(R13)/rgn_path/views/rgn_path.lef \
  $(foreach c,$(VIEW_CORNERS),$(R13)/rgn_path/views/rgn_path_$(c).lib)
TOP_VIEWS_1_3 := $(R13)/rgn_top/views/rgn_top.lef \
  $(foreach c,$(VIEW_CORNERS),$(R13)/rgn_top/views/rgn_top_$(c).lib $(R13)/rgn_top/views/rgn_top_shift_$(c).lib)

.PHONY: release-1.3 release-1.3-route
ifndef LAYOUTS_GIVEN

release-1.3: $(R13)/rgn_top/final/rgn_top.gds $(R13)/rgn_path/final/rgn_path.gds $(PARTITION_VIEWS_1_3) \
  $(TOP_VIEWS_1_3)
	@$(foreach l,$(LEVELS),echo "$(l) final: $$(paste -s -d ' ' $(R13)/$(l)/final/figures.txt)";)

# both levels through detailed routing, the partition on to its views, which the top places
release-1.3-route: $(R13)/rgn_top/route/rgn_top.def $(R13)/rgn_path/route/rgn_path.def
	@$(foreach l,$(LEVELS),echo "$(l) routed: $$(grep -h 'Number of violations' $(R13)/$(l)/route/route.log | tail -1)";)

# release 1.2's pins, which release 1.3's floorplan places again, from its routed layouts; the
# tables are committed, and the frozen check of make signoff holds both levels to release 1.2's pins
.PHONY: release-1.3-pins
release-1.3-pins: release-1.2
	$(foreach l,$(LEVELS),python3 scripts/pin_table.py $(R12)/$(l)/final/$(l).def flow/$(l)/release_1_3_pins.csv &&) true
endif

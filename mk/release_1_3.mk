# release 1.3: both levels laid out again from its own sources, which release 2.0 shares, by
# release 1.0's flow (the level and release_views macros of the Makefile) in build/release_1_3,
# with the release's settings in flow/LEVEL/release_1_3.tcl and its steps in flow/release_1_3/
R13 := $(BUILD)/release_1_3
RTL_1_3 := $(patsubst rtl/%,$(R20_SRC)/rtl/%,$(MAIN_RTL))
RTL_rgn_top_1_3 := $(RTL_1_3)
RTL_rgn_path_1_3 := $(filter-out $(call top_files,$(RTL_1_3)),$(RTL_1_3))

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

# checks of release 1.3's layouts in their own build tree, against main's RTL and testbench
R13_GIVEN := BUILD=$(R13) LAYOUTS_GIVEN=1 SIGNOFF_SUFFIX=_1_3 RTL_rgn_top="$(RTL_rgn_top_1_3)" \
  RTL_rgn_path="$(RTL_rgn_path_1_3)" GATE_BENCH=tb/rgn_tb.sv EQUIVALENCE_DROP='spare_*'

# the cells and macros that the layouts place, for the checks of their DEFs
LEFS_1_3 := $(CELL_LEF) $(SRAM_LEFS) $(R13)/rgn_path/views/rgn_path.lef

.PHONY: release-1.3 release-1.3-route handoff handoff-1.3 handoff-1.2 macro-compare-1.3 macro-compare-1.3-fails \
  spare-share-1.3 spare-share-1.3-fails spare-reach-1.3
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

# the views of release 1.3 for the chip, in build/release_1_3/handoff; make handoff gives release
# 2.4's, handoff-1.2 release 1.2's
handoff: handoff-2.4
handoff-1.3: release-1.3
	$(MAKE) --no-print-directory $(R13_GIVEN) handoff

handoff-1.2: release-1.2
	$(MAKE) --no-print-directory $(R12_GIVEN) handoff

# each level's macros against release 1.2's, by name, place and orientation
compare_macros = python3 scripts/compare_macros.py --level $(1) --base $(2) --new $(3) $(foreach f,$(LEFS_1_3),--lef $(f))

macro-compare-1.3: release-1.3 release-1.2
	@status=0; $(foreach l,$(LEVELS),\
	  $(call compare_macros,$(l),$(R12)/$(l)/final/$(l).def,$(R13)/$(l)/final/$(l).def) || status=1;) exit $$status

# release 1.2's top with one antenna bank moved by a site and with one turned over, against
# release 1.2's own, must each fail naming that bank
MACRO_CASES := $(R13)/macro_compare
macro_case = if $(call compare_macros,rgn_top,$(R12)/rgn_top/final/rgn_top.def,$(MACRO_CASES)/$(1).def) \
    > $(MACRO_CASES)/$(1).log 2>&1; then echo "FAIL $(1): the comparison passed"; status=1; \
  elif grep -q '$(2)' $(MACRO_CASES)/$(1).log; then echo "ok   $(1) fails: $$(grep -m1 -o '$(2).*' $(MACRO_CASES)/$(1).log)"; \
  else echo "FAIL $(1): failed without '$(2)' ($(MACRO_CASES)/$(1).log)"; status=1; fi;

macro-compare-1.3-fails: release-1.3 release-1.2
	@rm -rf $(MACRO_CASES) && mkdir -p $(MACRO_CASES)
	@awk '$$1 == "-" && $$2 == "u_ant_bank1\\/u_macro" {$$7 += 480} {print}' $(R12)/rgn_top/final/rgn_top.def \
	  > $(MACRO_CASES)/moved.def
	@awk '$$1 == "-" && $$2 == "u_ant_bank2\\/u_macro" {$$10 = "S"} {print}' $(R12)/rgn_top/final/rgn_top.def \
	  > $(MACRO_CASES)/turned.def
	@status=0; \
	$(call macro_case,moved,moved: u_ant_bank1/u_macro) \
	$(call macro_case,turned,moved: u_ant_bank2/u_macro) \
	exit $$status

# the share of spare cells among each level's placed cells, and a partition without its spares,
# which must fail
spare_share = python3 scripts/spare_share.py --def $(1) $(foreach f,$(LEFS_1_3),--lef $(f)) --low 1.5 --high 2.0

spare-share-1.3: release-1.3
	@status=0; $(foreach l,$(LEVELS),$(call spare_share,$(R13)/$(l)/final/$(l).def) || status=1;) exit $$status

spare-share-1.3-fails: release-1.3
	@mkdir -p $(R13)/spare_share
	@grep -v '^ *- spare_' $(R13)/rgn_path/final/rgn_path.def > $(R13)/spare_share/no_spares.def
	@if $(call spare_share,$(R13)/spare_share/no_spares.def) > $(R13)/spare_share/no_spares.log; then \
	  echo "FAIL a partition without spares passed"; exit 1; fi
	@echo "ok   a partition without spares fails: $$(cat $(R13)/spare_share/no_spares.log)"

# the antenna buffer's cells against the top's spare groups, as for release 1.1
spare-reach-1.3: release-1.3
	$(MAKE) --no-print-directory spare-reach ECO_FIGURES=$(R13)/spare_reach ECO_FIGURES_R11=$(R13) \
	  ECO_FIGURES_INPUTS="$(R13)/rgn_top/final/rgn_top.def $(R13)/rgn_top/final/rgn_top.odb \
	  $(R13)/rgn_top/final/rgn_top_slow.spef $(LEFS_1_3)"

# checks of the placed and routed layouts in their own build tree
.PHONY: release-1.3-floorplan release-1.3-utilization release-1.3-scan release-1.3-views release-1.3-gate
release-1.3-floorplan: release-1.3
	$(MAKE) --no-print-directory $(R13_GIVEN) RELEASE=1.3 ci-floorplan ci-floorplan-fails

release-1.3-utilization: release-1.3
	$(MAKE) --no-print-directory $(R13_GIVEN) utilization utilization-fails

release-1.3-scan: release-1.3
	$(MAKE) --no-print-directory $(R13_GIVEN) scan-check scan-sim scan-description

release-1.3-views: release-1.3
	$(MAKE) --no-print-directory $(R13_GIVEN) views-check views-check-fails

release-1.3-gate: release-1.3
	$(MAKE) --no-print-directory $(R13_GIVEN) gate
endif

# the chip's view of release 1.3 against release 1.2's: pins, pin order and abstracts must be
# equal, and every Liberty arc may move, since both levels are timed on new base layers
.PHONY: chip-view-compare-1.3
chip-view-compare-1.3:
	$(MAKE) --no-print-directory chip-view-compare CHIP_VIEW=$(BUILD)/chip_view_1_3 CHIP_VIEW_BASE=$(R12)/handoff \
	  CHIP_VIEW_ECO=$(R13)/handoff CHIP_VIEW_BASE_LABEL="release 1.2" CHIP_VIEW_ECO_LABEL="release 1.3" \
	  CHIP_VIEW_REACH='*'

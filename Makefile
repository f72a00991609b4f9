LEVELS := rgn_path rgn_top
THREADS ?= 6
export BUILD := build

# cells as the platform gives them, which sign-off reads too; macros from the kit
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# clock gates come from the rtl wrapper only; probe and low-power cells stay out
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
# scan flops come in after the floorplan
SYNTH_DONT_USE := $(DONT_USE_CELLS) sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dlygate*

# main holds the sources of the latest release. The flow below builds the layouts of
# release 1.0, which releases 1.1 and 1.2 change on the routed databases, from release 1.0's own
# sources: the build recovers them, and those of releases 1.1 and 1.2, by reversing the later
# releases' patches on a copy (mk/sources.mk). The copies stay where the first make put them,
# also in the sub-makes that check a later release's layouts in its own build tree.
export SOURCES_BUILD ?= $(BUILD)
R10_SRC := $(SOURCES_BUILD)/release_1_0/src
R11_SRC := $(SOURCES_BUILD)/release_1_1/src
R12_SRC := $(SOURCES_BUILD)/release_1_2/src
R22_SRC := $(SOURCES_BUILD)/release_2_2/src
R21_SRC := $(SOURCES_BUILD)/release_2_1/src
R20_SRC := $(SOURCES_BUILD)/release_2_0/src
MAIN_RTL := rtl/rgn_pkg.sv $(filter-out rtl/rgn_pkg.sv,$(wildcard rtl/*.sv))
# release 1.2's files as its design description names them, the package first and the rest in
# name order, as main listed them at release 1.2
RTL_1_2_NAMES := $(patsubst build/release_1_2/src/%,%,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('eco/release_1_2/design.json'))['files']))"))
RTL_1_2_FILES := rtl/rgn_pkg.sv $(filter-out rtl/rgn_pkg.sv,$(sort $(RTL_1_2_NAMES)))
# files that release 1.1 added; release 1.1 synthesized them last
ADDED_IN_1_1 := rtl/rgn_tie_option.sv
RTL_1_0 := $(patsubst rtl/%,$(R10_SRC)/rtl/%,$(filter-out $(ADDED_IN_1_1),$(RTL_1_2_FILES)))
RTL_1_1 := $(patsubst $(R10_SRC)/%,$(R11_SRC)/%,$(RTL_1_0)) $(patsubst rtl/%,$(R11_SRC)/rtl/%,$(ADDED_IN_1_1))
RTL_1_2 := $(patsubst rtl/%,$(R12_SRC)/rtl/%,$(RTL_1_2_FILES))
top_files = $(foreach f,$(1),$(if $(findstring /rgn_top,$(f)),$(f)))
RTL_rgn_path ?= $(filter-out $(call top_files,$(RTL_1_0)),$(RTL_1_0))
RTL_rgn_top ?= $(RTL_1_0)
BLACKBOXES_rgn_path :=
BLACKBOXES_rgn_top := rgn_path
SDC_rgn_path ?= sdc/rgn_path_func.sdc
SDC_rgn_top ?= sdc/rgn_top_func.sdc
# the top's trees are built in shift, where test_clk drives both, so that they are balanced to each other
TREE_SDC_rgn_path = $(SDC_rgn_path)
TREE_SDC_rgn_top = sdc/rgn_top_shift.sdc
SDC_FILES_rgn_path = $(SDC_rgn_path) $(wildcard sdc/rgn_common.sdc sdc/rgn_path_ports.sdc)
SDC_FILES_rgn_top = $(SDC_rgn_top) $(wildcard sdc/rgn_common.sdc sdc/rgn_top_ports.sdc sdc/rgn_top_async.sdc)

FLOW_COMMON := flow/common/setup.tcl

# stages after the tree see the slow and the fast corner
TREE_CORNERS := slow fast
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# layouts and abstracts of what each level places
GDS_rgn_path := $(PLATFORM)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
GDS_rgn_top := $(PLATFORM)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
  $(BUILD)/rgn_path/final/rgn_path.gds
LEFS_rgn_path := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
LEFS_rgn_top := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(BUILD)/rgn_path/views/rgn_path.lef
# partition timing views under the kit's corner names, as sign-off looks for them
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# the top's timing models in scan shift, for the chip's scan timing
TOP_SHIFT_VIEWS := $(foreach c,$(VIEW_CORNERS),$(BUILD)/rgn_top/views/rgn_top_shift_$(c).lib)
PARTITION_VIEWS := $(BUILD)/rgn_path/views/rgn_path.lef \
  $(foreach c,$(VIEW_CORNERS),$(BUILD)/rgn_path/views/rgn_path_$(c).lib)

include tools/tools.mk

# checks of the finished layout, one file each
include $(sort $(wildcard mk/*.mk))

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-2.0 signoff-2.1 signoff-2.2 signoff-2.3 all synth floorplan place eco groute cts route final views spef signoff ci sim ci-flow ci-floorplan early-inputs outline clean FORCE
all: place
FORCE:

# a stage reruns only when the content of its inputs changes: each stage
# depends on a stamp of input hashes that is rewritten only when it differs
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a release on new base layers: the environment of its stage sessions (build tree, release), and
# the stage's inputs of its own, which are the release's settings and tables for the level and the
# stage's steps where it has them (flow/LEVEL/release_X_Y*, flow/release_X_Y/STAGE.tcl)
release_env = $(if $(2),BUILD=$(1) RELEASE=$(2) )
release_inputs = $(if $(2),$(wildcard flow/$(1)/release_$(subst .,_,$(2))*) \
  $(wildcard $(foreach stage,$(3),flow/release_$(subst .,_,$(2))/$(stage).tcl)))
unexport RELEASE

# a release's sizing recovery on the routed layout, between the post-route repairs and the
# finish: the repaired layout as DEF, its wires extracted, and the recovery session
define recover_stage
$(2)/$(1)/recover/inputs.sha: $(2)/$(1)/post/$(1).odb $$(SDC_FILES_$(1)$(4)) $(FLOW_COMMON) flow/common/recover.tcl \
  flow/common/extract.tcl flow/common/rc.tcl scripts/write_def.tcl $(call release_inputs,$(1),$(3),recover) $$(RELEASE_INPUTS_$(1)$(4)) FORCE
	$$(stamp)

$(2)/$(1)/recover/$(1).odb: $(2)/$(1)/recover/inputs.sha
	DATABASE=$(2)/$(1)/post/$(1).odb DEF=$(2)/$(1)/post/$(1).def $$(call layout_check,scripts/write_def.tcl) \
	  > $(2)/$(1)/recover/write_def.log 2>&1
	$(call release_env,$(2),$(3))LEVEL=$(1) STAGE=post OUT=$(2)/$(1)/recover $$(call extract,flow/common/extract.tcl) \
	  > $(2)/$(1)/recover/extract.log 2>&1
	$(call release_env,$(2),$(3))LEVEL=$(1) SDC=$$(SDC_$(1)$(4)) CORNERS="$(TREE_CORNERS)" $$(call layout,flow/common/recover.tcl) \
	  > $(2)/$(1)/recover/recover.log 2>&1
endef

# one level through every stage: level, build tree, release (none for release 1.0's flow), and the
# suffix of the release's own variables (RTL_LEVEL_1_3 and the like)
define level
$(2)/$(1)/synth/inputs.sha: $$(RTL_$(1)$(4)) $$(SDC_FILES_$(1)$(4)) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
  tools/synth.tcl tools/tools.mk FORCE
	$$(stamp)

$(2)/$(1)/synth/$(1).v: $(2)/$(1)/synth/inputs.sha
	rm -rf $(2)/$(1)/synth/stages
	cp $$(SDC_$(1)$(4)) $(2)/$(1)/synth/$(1).sdc
	$$(call synthesize,$(1),$$@,$$(SDC_$(1)$(4)),$(2)/$(1)/synth/stages,$$(RTL_$(1)$(4))) \
	  > $(2)/$(1)/synth/synth.log 2>&1

$(2)/$(1)/floorplan/inputs.sha: $(2)/$(1)/synth/$(1).v $$(SDC_FILES_$(1)$(4)) flow/outline.tcl $(FLOW_COMMON) \
  $$(or $$(FLOORPLAN_STEPS$(4)),flow/common/floorplan.tcl) flow/common/scan_swap.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
  flow/$(1)/grid.tcl $(if $(filter rgn_top,$(1)),$$(PARTITION_VIEWS$(4))) $(call release_inputs,$(1),$(3),floorplan) \
  $$(RELEASE_INPUTS_$(1)$(4)) FORCE
	$$(stamp)

$(2)/$(1)/floorplan/$(1).odb: $(2)/$(1)/floorplan/inputs.sha
	$(call release_env,$(2),$(3))LEVEL=$(1) SDC=$$(SDC_$(1)$(4)) $$(call layout,$$(or $$(FLOORPLAN_STEPS$(4)),flow/common/floorplan.tcl)) \
	  > $(2)/$(1)/floorplan/floorplan.log 2>&1

$(2)/$(1)/place/inputs.sha: $(2)/$(1)/floorplan/$(1).odb $(FLOW_COMMON) \
  flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/report.tcl flow/common/rc.tcl \
  flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(call release_inputs,$(1),$(3),place) $$(RELEASE_INPUTS_$(1)$(4)) FORCE
	$$(stamp)

$(2)/$(1)/place/$(1).def: $(2)/$(1)/place/inputs.sha
	$(call release_env,$(2),$(3))LEVEL=$(1) SDC=$$(SDC_$(1)$(4)) $$(call layout,flow/common/place.tcl) \
	  > $(2)/$(1)/place/place.log 2>&1

$(2)/$(1)/eco/inputs.sha: $(2)/$(1)/place/$(1).def $(FLOW_COMMON) \
  flow/common/eco.tcl flow/common/rc.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl \
  $(call release_inputs,$(1),$(3),eco) $$(RELEASE_INPUTS_$(1)$(4)) FORCE
	$$(stamp)

$(2)/$(1)/eco/$(1).def: $(2)/$(1)/eco/inputs.sha
	$(call release_env,$(2),$(3))LEVEL=$(1) SDC=$$(SDC_$(1)$(4)) $$(call layout,flow/common/eco.tcl) \
	  > $(2)/$(1)/eco/eco.log 2>&1

$(2)/$(1)/groute/inputs.sha: $(2)/$(1)/eco/$(1).def $(FLOW_COMMON) \
  flow/common/groute.tcl flow/common/rc.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
  $(call release_inputs,$(1),$(3)) $$(RELEASE_INPUTS_$(1)$(4)) FORCE
	$$(stamp)

$(2)/$(1)/groute/$(1).rpt: $(2)/$(1)/groute/inputs.sha
	$(call release_env,$(2),$(3))LEVEL=$(1) SDC=$$(SDC_$(1)$(4)) $$(call layout,flow/common/groute.tcl) \
	  > $(2)/$(1)/groute/groute.log 2>&1

$(2)/$(1)/cts/inputs.sha: $(2)/$(1)/eco/$(1).def $$(SDC_FILES_$(1)$(4)) $(FLOW_COMMON) \
  $$(TREE_SDC_$(1)$(4)) flow/common/tree.tcl flow/common/cts.tcl flow/common/report.tcl flow/common/rc.tcl \
  flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(call release_inputs,$(1),$(3),tree cts) $(if $(3),flow/common/gate_placement.tcl) $$(RELEASE_INPUTS_$(1)$(4)) FORCE
	$$(stamp)

$(2)/$(1)/cts/$(1).def: $(2)/$(1)/cts/inputs.sha
	$(call release_env,$(2),$(3))LEVEL=$(1) TREE_SDC=$$(TREE_SDC_$(1)$(4)) $$(call layout,flow/common/tree.tcl) \
	  > $(2)/$(1)/cts/tree.log 2>&1
	$(call release_env,$(2),$(3))LEVEL=$(1) SDC=$$(SDC_$(1)$(4)) CORNERS="$(TREE_CORNERS)" $$(call layout,flow/common/cts.tcl) \
	  > $(2)/$(1)/cts/cts.log 2>&1

$(2)/$(1)/route/inputs.sha: $(2)/$(1)/cts/$(1).def $$(SDC_FILES_$(1)$(4)) $(FLOW_COMMON) \
  flow/common/route.tcl flow/common/rc.tcl flow/$(1)/setup.tcl $(call release_inputs,$(1),$(3),route) $$(RELEASE_INPUTS_$(1)$(4)) FORCE
	$$(stamp)

$(2)/$(1)/route/$(1).def: $(2)/$(1)/route/inputs.sha
	$(call release_env,$(2),$(3))LEVEL=$(1) SDC=$$(SDC_$(1)$(4)) CORNERS="$(TREE_CORNERS)" $$(call layout,flow/common/route.tcl) \
	  > $(2)/$(1)/route/route.log 2>&1

$(2)/$(1)/post/inputs.sha: $(2)/$(1)/route/$(1).def $$(SDC_FILES_$(1)$(4)) $(FLOW_COMMON) \
  flow/common/extract.tcl flow/common/post.tcl flow/common/rc.tcl flow/$(1)/setup.tcl \
  $(call release_inputs,$(1),$(3),post) $$(RELEASE_INPUTS_$(1)$(4)) FORCE
	$$(stamp)

$(2)/$(1)/post/$(1).odb: $(2)/$(1)/post/inputs.sha
	$(call release_env,$(2),$(3))LEVEL=$(1) STAGE=route OUT=$(2)/$(1)/post $$(call extract,flow/common/extract.tcl) \
	  > $(2)/$(1)/post/extract.log 2>&1
	$(call release_env,$(2),$(3))LEVEL=$(1) SDC=$$(SDC_$(1)$(4)) CORNERS="$(TREE_CORNERS)" $$(call layout,flow/common/post.tcl) \
	  > $(2)/$(1)/post/post.log 2>&1

$(if $(3),$(call recover_stage,$(1),$(2),$(3),$(4)))
$(2)/$(1)/final/inputs.sha: $(2)/$(1)/$(if $(3),recover,post)/$(1).odb $$(SDC_FILES_$(1)$(4)) $(FLOW_COMMON) \
  flow/common/finish.tcl flow/common/extract.tcl flow/common/final_timing.tcl flow/common/report.tcl \
  flow/common/rc.tcl flow/$(1)/setup.tcl $(call release_inputs,$(1),$(3),finish) $$(RELEASE_INPUTS_$(1)$(4)) FORCE
	$$(stamp)

$(2)/$(1)/final/$(1).def: $(2)/$(1)/final/inputs.sha
	$(call release_env,$(2),$(3))$(if $(3),FINISH_FROM=recover )LEVEL=$(1) SDC=$$(SDC_$(1)$(4)) CORNERS="$(TREE_CORNERS)" $$(call layout,flow/common/finish.tcl) \
	  > $(2)/$(1)/final/finish.log 2>&1
	$(call release_env,$(2),$(3))LEVEL=$(1) STAGE=final OUT=$(2)/$(1)/final $$(call extract,flow/common/extract.tcl) \
	  > $(2)/$(1)/final/extract.log 2>&1
	$(call release_env,$(2),$(3))LEVEL=$(1) SDC=$$(SDC_$(1)$(4)) CORNERS="$(TREE_CORNERS)" $$(call layout,flow/common/final_timing.tcl) \
	  > $(2)/$(1)/final/timing.log 2>&1

$(2)/$(1)/final/$(1)_slow.spef $(2)/$(1)/final/$(1)_typ.spef $(2)/$(1)/final/$(1)_fast.spef: \
  $(2)/$(1)/final/$(1).def ;

$(2)/$(1)/final/$(1).gds: $(2)/$(1)/final/$(1).def scripts/gds_merge.py $$(GDS_$(1)$(4))
	$(PYTHON) scripts/gds_merge.py --def $$< --top $(1) --map $(PLATFORM)/sg13g2.map --out $$@ \
	  $(if $(filter rgn_top,$(1)),--nofill-keepout) \
	  $$(foreach f,$(TECH_LEF) $(CELL_LEF) $$(LEFS_$(1)$(4)),--lef $$(f)) $$(foreach f,$$(GDS_$(1)$(4)),--gds $$(f)) \
	  > $(2)/$(1)/final/gds.log 2>&1

synth-$(1)$(if $(3),-$(3)): $(2)/$(1)/synth/$(1).v
floorplan-$(1)$(if $(3),-$(3)): $(2)/$(1)/floorplan/$(1).odb
place-$(1)$(if $(3),-$(3)): $(2)/$(1)/place/$(1).def
eco-$(1)$(if $(3),-$(3)): $(2)/$(1)/eco/$(1).def
groute-$(1)$(if $(3),-$(3)): $(2)/$(1)/groute/$(1).rpt
cts-$(1)$(if $(3),-$(3)): $(2)/$(1)/cts/$(1).def
route-$(1)$(if $(3),-$(3)): $(2)/$(1)/route/$(1).def
final-$(1)$(if $(3),-$(3)): $(2)/$(1)/final/$(1).def $(2)/$(1)/final/$(1).gds
.PHONY: $(foreach s,synth floorplan place eco groute cts route final,$(s)-$(1)$(if $(3),-$(3)))
endef

# views of a routed release, one corner a session: build tree, release, suffix as for a level
define release_views
# partition views from the routed database
$(1)/rgn_path/views/inputs.sha: $(1)/rgn_path/final/rgn_path.def $(FLOW_COMMON) \
  flow/common/views.tcl flow/common/rc.tcl $$(SDC_rgn_path$(3)) sdc/rgn_common.sdc sdc/rgn_path_ports.sdc \
  $(call release_inputs,rgn_path,$(2)) FORCE
	$$(stamp)

$(1)/rgn_path/views/rgn_path.lef: $(1)/rgn_path/views/inputs.sha
	$(call release_env,$(1),$(2))LEVEL=rgn_path SDC=$$(SDC_rgn_path$(3)) CORNER=slow $$(call layout,flow/common/views.tcl) \
	  > $(1)/rgn_path/views/slow.log 2>&1

$(1)/rgn_path/views/rgn_path_slow_1p08V_125C.lib: $(1)/rgn_path/views/rgn_path.lef ;

$(1)/rgn_path/views/rgn_path_%.lib: $(1)/rgn_path/views/inputs.sha
	$(call release_env,$(1),$(2))LEVEL=rgn_path SDC=$$(SDC_rgn_path$(3)) CORNER=$$(firstword $$(subst _, ,$$*)) \
	  $$(call layout,flow/common/views.tcl) > $(1)/rgn_path/views/$$(firstword $$(subst _, ,$$*)).log 2>&1

# the top's views for the chip, one corner a session, as the partition's
$(1)/rgn_top/views/inputs.sha: $(1)/rgn_top/final/rgn_top.def $(FLOW_COMMON) \
  flow/common/views.tcl flow/common/rc.tcl $$(SDC_rgn_top$(3)) sdc/rgn_common.sdc sdc/rgn_top_ports.sdc \
  sdc/rgn_top_async.sdc sdc/rgn_top_shift.sdc $(call release_inputs,rgn_top,$(2)) FORCE
	$$(stamp)

$(1)/rgn_top/views/rgn_top.lef: $(1)/rgn_top/views/inputs.sha
	$(call release_env,$(1),$(2))LEVEL=rgn_top SDC=$$(SDC_rgn_top$(3)) CORNER=slow $$(call layout,flow/common/views.tcl) \
	  > $(1)/rgn_top/views/slow.log 2>&1

$(1)/rgn_top/views/rgn_top_slow_1p08V_125C.lib: $(1)/rgn_top/views/rgn_top.lef ;

$(1)/rgn_top/views/rgn_top_%.lib: $(1)/rgn_top/views/inputs.sha
	$(call release_env,$(1),$(2))LEVEL=rgn_top SDC=$$(SDC_rgn_top$(3)) CORNER=$$(firstword $$(subst _, ,$$*)) \
	  $$(call layout,flow/common/views.tcl) > $(1)/rgn_top/views/$$(firstword $$(subst _, ,$$*)).log 2>&1

# and in shift, where test_clk clocks the chains from scan_in to scan_out, for the chip's scan timing
$(1)/rgn_top/views/rgn_top_shift_%.lib: $(1)/rgn_top/views/inputs.sha
	$(call release_env,$(1),$(2))LEVEL=rgn_top SDC=sdc/rgn_top_shift.sdc MODE=shift CORNER=$$(firstword $$(subst _, ,$$*)) \
	  $$(call layout,flow/common/views.tcl) > $(1)/rgn_top/views/shift_$$(firstword $$(subst _, ,$$*)).log 2>&1
endef

# with LAYOUTS_GIVEN, the checks read layouts that another build made, and make rebuilds none
ifndef LAYOUTS_GIVEN
$(foreach l,$(LEVELS),$(eval $(call level,$(l),$(BUILD),,)))
$(eval $(call release_views,$(BUILD),,))
$(foreach l,$(LEVELS),$(eval $(call level,$(l),$(R13),1.3,_1_3)))
$(eval $(call release_views,$(R13),1.3,_1_3))
$(foreach l,$(LEVELS),$(eval $(call level,$(l),$(R20),2.0,_2_0)))
$(eval $(call release_views,$(R20),2.0,_2_0))
$(foreach l,$(LEVELS),$(eval $(call level,$(l),$(R21),2.1,_2_1)))
$(eval $(call release_views,$(R21),2.1,_2_1))
$(foreach l,$(LEVELS),$(eval $(call level,$(l),$(R22),2.2,_2_2)))
$(eval $(call release_views,$(R22),2.2,_2_2))
$(foreach l,$(LEVELS),$(eval $(call level,$(l),$(R23),2.3,_2_3)))
$(eval $(call release_views,$(R23),2.3,_2_3))
$(foreach l,$(LEVELS),$(eval $(call level,$(l),$(R24),2.4,_2_4)))
$(eval $(call release_views,$(R24),2.4,_2_4))

else
$(foreach l,$(LEVELS),$(eval final-$(l): ;))
endif

TOP_VIEWS := $(BUILD)/rgn_top/views/rgn_top.lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/rgn_top/views/rgn_top_$(c).lib) \
  $(TOP_SHIFT_VIEWS)

synth: $(foreach l,$(LEVELS),synth-$(l))
floorplan: $(foreach l,$(LEVELS),floorplan-$(l))
place: $(foreach l,$(LEVELS),place-$(l))
eco: $(foreach l,$(LEVELS),eco-$(l))
groute: $(foreach l,$(LEVELS),groute-$(l))
cts: $(foreach l,$(LEVELS),cts-$(l))
route: $(foreach l,$(LEVELS),route-$(l))
final: $(foreach l,$(LEVELS),final-$(l))
views: $(PARTITION_VIEWS)

# the frozen outline is committed; this rewrites it from the placed cell area of each level
outline:
	python3 scripts/outline.py flow/outline.tcl $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth/cells.txt) > $(BUILD)/outline.txt
	cat $(BUILD)/outline.txt

# each level's parasitics at the slow, typical and fast corners, extracted as sign-off extracts them
spef: $(foreach l,$(LEVELS),$(foreach c,slow typ fast,$(BUILD)/$(l)/final/$(l)_$(c).spef))

# release 1.3: the sign-off command on the partition, then on the top, each whole, then the
# project's own checks of what it measured on the new layouts: flat timing, the partition
# views against flat timing, the SRAM margin, power and IR in bist, the IR sum, IR with the
# straps fed at their ends, the stricter antenna deck, and equivalence, BIST and scan on the
# routed netlists; last, each level's macros against release 1.2's and its share of spare cells.
# It builds release 1.2 as well, whose routed layouts the frozen tables and the macro comparison
# read, so that it runs on a clean checkout
RELEASE_CHECKS := flat-timing boundary-timing sram-slack power-runs ir-sum ir-ends antenna-strict
NETLIST_CHECKS := gate scan-check scan-sim
signoff-1.3: release-1.3 release-1.2
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$${level}_1_3.toml -j $(THREADS) --record || status=1; done; \
	$(MAKE) --no-print-directory -k $(R13_GIVEN) $(RELEASE_CHECKS) $(NETLIST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(R13_GIVEN) capture-timing || status=1; \
	$(MAKE) --no-print-directory -k macro-compare-1.3 spare-share-1.3 || status=1; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory equivalence-rtl LEVEL=$$level || status=1; done; \
	exit $$status

# release 2.4: the sign-off command on both levels, the project's checks of its layouts as for
# release 2.3, and the checks of the RTL that releases 2.2 and 2.3 add; it builds release 2.0,
# whose routed layouts the frozen tables read
signoff: release-2.4 release-2.0
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$${level}_2_4.toml -j $(THREADS) --record || status=1; done; \
	$(MAKE) --no-print-directory -k $(R24_GIVEN) $(RELEASE_CHECKS) $(NETLIST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(R24_GIVEN) capture-timing macro-lead reset-arrival || status=1; \
	$(MAKE) --no-print-directory -k release-2.4-floorplan release-2.4-utilization spare-share-2.4 || status=1; \
	$(MAKE) --no-print-directory -k $(RELEASE_2_4_CHECKS) || status=1; \
	exit $$status

# release 2.3 (make signoff-2.3): as make signoff, on release 2.3's layouts, with release 2.0's
# aim of the partitions' clock pins
signoff-2.3: release-2.3 release-2.0
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$${level}_2_3.toml -j $(THREADS) --record || status=1; done; \
	$(MAKE) --no-print-directory -k $(R23_GIVEN) $(RELEASE_CHECKS) $(NETLIST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(R23_GIVEN) capture-timing macro-lead reset-arrival || status=1; \
	$(MAKE) --no-print-directory -k release-2.3-floorplan release-2.3-utilization spare-share-2.3 || status=1; \
	$(MAKE) --no-print-directory -k $(RELEASE_2_3_CHECKS) || status=1; \
	exit $$status

# release 2.2 (make signoff-2.2): as make signoff, on release 2.2's own sources
signoff-2.2: release-2.2 release-2.0
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$${level}_2_2.toml -j $(THREADS) --record || status=1; done; \
	$(MAKE) --no-print-directory -k $(R22_GIVEN) $(RELEASE_CHECKS) $(NETLIST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(R22_GIVEN) capture-timing macro-lead reset-arrival || status=1; \
	$(MAKE) --no-print-directory -k release-2.2-floorplan release-2.2-utilization spare-share-2.2 || status=1; \
	$(MAKE) --no-print-directory -k $(RELEASE_2_2_CHECKS) || status=1; \
	exit $$status

# release 2.1 (make signoff-2.1): as make signoff, with release 2.0 rebuilt against its record
# and release 2.1's own checks
signoff-2.1: release-2.1 release-2.0
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$${level}_2_1.toml -j $(THREADS) --record || status=1; done; \
	$(MAKE) --no-print-directory -k $(R21_GIVEN) $(RELEASE_CHECKS) $(NETLIST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(R21_GIVEN) capture-timing macro-lead reset-arrival || status=1; \
	$(MAKE) --no-print-directory -k release-2.1-floorplan release-2.1-utilization spare-share-2.1 || status=1; \
	$(MAKE) --no-print-directory -k $(RELEASE_2_1_CHECKS) || status=1; \
	exit $$status

# release 2.0 (make signoff-2.0): the sign-off command on both levels of the compact outline,
# the project's checks of its layouts as for release 1.3, and the macros' clock lead of both
# releases; it builds release 1.3, whose routed layouts the frozen tables read
signoff-2.0: release-2.0 release-1.3
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$${level}_2_0.toml -j $(THREADS) --record || status=1; done; \
	$(MAKE) --no-print-directory -k $(R20_GIVEN) $(RELEASE_CHECKS) $(NETLIST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(R20_GIVEN) capture-timing macro-lead reset-arrival || status=1; \
	$(MAKE) --no-print-directory -k release-2.0-floorplan release-2.0-utilization spare-share-2.0 || status=1; \
	$(MAKE) --no-print-directory -k $(R13_GIVEN) macro-lead || status=1; \
	exit $$status

# the same for releases 1.2, 1.1 and 1.0
signoff-1.2: release-1.2
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$${level}_1_2.toml -j $(THREADS) --record || status=1; done; \
	$(MAKE) --no-print-directory -k $(R12_GIVEN) $(RELEASE_CHECKS) $(NETLIST_CHECKS) || status=1; \
	exit $$status

signoff-1.1: release-1.1
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$${level}_1_1.toml -j $(THREADS) --record || status=1; done; \
	$(MAKE) --no-print-directory -k $(R11_GIVEN) $(RELEASE_CHECKS) || status=1; \
	exit $$status

signoff-1.0: final views
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(THREADS) --record || status=1; done; \
	$(MAKE) --no-print-directory -k $(RELEASE_CHECKS) || status=1; \
	exit $$status

ci:
	scripts/ci.sh

# every testbench run in four-state simulation, where no control output may be unknown after reset
sim:
	$(call four_state_bench,design.json,$(BUILD)/sim)

# the flow of release 2.4 through routing, GDS and views at both levels
ci-flow: release-2.4

# the placed levels of the build tree, with the settings of RELEASE where given
ci-floorplan:
	@status=0; for level in $(LEVELS); do \
	  $(if $(RELEASE),RELEASE=$(RELEASE) )LEVEL=$$level UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	    $(call layout_check,scripts/check_floorplan.tcl) \
	    > $(BUILD)/$$level/check_floorplan.log 2>&1 \
	    || status=1; \
	  grep -E '^(ok|OPEN|FAIL|rgn_)' $(BUILD)/$$level/check_floorplan.log || tail -5 $(BUILD)/$$level/check_floorplan.log; \
	done; exit $$status


# placed databases for the early sign-off run
early-inputs:
	@$(foreach l,$(LEVELS),echo $(R22)/$(l)/place/$(l).def;)

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l))

# release 1.3's clock tree and sizing recovery, tried on release 1.0's placed databases: both
# levels go through the 1.3 tree stage and the flow's later stages (TREE_TRIAL/tree), then the
# recovery stage on the routed layout and the flow's finish (TREE_TRIAL/recover); each step of
# each variant gets its clock network report
TREE_TRIAL := $(BUILD)/tree_trial
TRIAL_BASE ?= $(BUILD)
TRIAL_STAGE_INPUTS := $(FLOW_COMMON) flow/common/rc.tcl flow/common/report.tcl scripts/clock_network.tcl
trial_layout = RELEASE=1.3 LEVEL=$(2) BUILD=$(TREE_TRIAL)/$(1) SDC=$(SDC_$(2)) $(call layout,$(3))
trial_extract = LEVEL=$(2) BUILD=$(TREE_TRIAL)/$(1) STAGE=$(3) OUT=$(TREE_TRIAL)/$(1)/$(2)/$(4) \
  $(call extract,flow/common/extract.tcl)
clock_network = LEVEL=$(2) BUILD=$(TREE_TRIAL)/$(1) STAGE=$(3) CORNERS="slow typ" SDC=$(SDC_$(2)) CLOCK=core_clk \
  OUT=$(TREE_TRIAL)/$(1)/$(2)/clock_$(3) $(4) $(call layout_check,scripts/clock_network.tcl) \
  > $(TREE_TRIAL)/$(1)/$(2)/clock_$(3).log 2>&1

.PHONY: tree-trial tree-trial-base

# fill, extraction, timing and the clock network report of a variant's routed layout
define trial_final
$(TREE_TRIAL)/$(1)/$(2)/final/$(2).def: $(3) flow/common/finish.tcl flow/common/final_timing.tcl
	mkdir -p $$(@D)
	CORNERS="$(TREE_CORNERS)" $$(call trial_layout,$(1),$(2),flow/common/finish.tcl) > $$(@D)/finish.log 2>&1
	$$(call trial_extract,$(1),$(2),final,final) > $$(@D)/extract.log 2>&1
	CORNERS="$(TREE_CORNERS)" $$(call trial_layout,$(1),$(2),flow/common/final_timing.tcl) > $$(@D)/timing.log 2>&1
	$$(call clock_network,$(1),$(2),final,SPEF_DIR=$$(@D))
endef

define trial_level
$(TREE_TRIAL)/tree/$(1)/eco/$(1).odb: $(TRIAL_BASE)/$(1)/eco/$(1).def
	mkdir -p $$(@D)
	cp $(TRIAL_BASE)/$(1)/eco/$(1).odb $$@

$(TREE_TRIAL)/tree/$(1)/cts/$(1).def: $(TREE_TRIAL)/tree/$(1)/eco/$(1).odb flow/common/tree.tcl flow/release_1_3/tree.tcl \
  flow/common/gate_placement.tcl flow/$(1)/release_1_3_tree.tcl flow/common/cts.tcl $(TRIAL_STAGE_INPUTS) \
  $(TREE_TRIAL_VIEWS_$(1))
	mkdir -p $$(@D)
	TREE_SDC=$$(TREE_SDC_$(1)) $$(call trial_layout,tree,$(1),flow/common/tree.tcl) > $$(@D)/tree.log 2>&1
	CORNERS="$(TREE_CORNERS)" $$(call trial_layout,tree,$(1),flow/common/cts.tcl) > $$(@D)/cts.log 2>&1
	$$(call clock_network,tree,$(1),cts)

$(TREE_TRIAL)/tree/$(1)/route/$(1).def: $(TREE_TRIAL)/tree/$(1)/cts/$(1).def flow/common/route.tcl
	mkdir -p $$(@D)
	CORNERS="$(TREE_CORNERS)" $$(call trial_layout,tree,$(1),flow/common/route.tcl) > $$(@D)/route.log 2>&1

$(TREE_TRIAL)/tree/$(1)/post/$(1).def: $(TREE_TRIAL)/tree/$(1)/route/$(1).def flow/common/post.tcl \
  scripts/write_def.tcl
	mkdir -p $$(@D)
	$$(call trial_extract,tree,$(1),route,post) > $$(@D)/extract.log 2>&1
	CORNERS="$(TREE_CORNERS)" $$(call trial_layout,tree,$(1),flow/common/post.tcl) > $$(@D)/post.log 2>&1
	DATABASE=$$(@D)/$(1).odb DEF=$$@ $$(call layout_check,scripts/write_def.tcl) > $$(@D)/write_def.log 2>&1

# the recovered layout stands in the other variant's post stage, which the finish reads
$(TREE_TRIAL)/recover/$(1)/post/$(1).odb: $(TREE_TRIAL)/tree/$(1)/post/$(1).def flow/common/recover.tcl \
  flow/$(1)/release_1_3_recover.tcl
	mkdir -p $(TREE_TRIAL)/tree/$(1)/recover $$(@D)
	$$(call trial_extract,tree,$(1),post,recover) > $(TREE_TRIAL)/tree/$(1)/recover/extract.log 2>&1
	CORNERS="$(TREE_CORNERS)" $$(call trial_layout,tree,$(1),flow/common/recover.tcl) \
	  > $(TREE_TRIAL)/tree/$(1)/recover/recover.log 2>&1
	cp $(TREE_TRIAL)/tree/$(1)/recover/$(1).odb $$@

$(call trial_final,tree,$(1),$(TREE_TRIAL)/tree/$(1)/post/$(1).def)
$(call trial_final,recover,$(1),$(TREE_TRIAL)/recover/$(1)/post/$(1).odb)
endef

# the top's trees are balanced to the partition views of the same variant
TREE_TRIAL_VIEWS_rgn_top := $(TREE_TRIAL)/tree/rgn_path/views/rgn_path.lef
$(foreach l,$(LEVELS),$(eval $(call trial_level,$(l))))

# partition views of each variant, one corner a session
$(foreach v,tree recover,$(eval $(TREE_TRIAL)/$(v)/rgn_path/views/rgn_path.lef: $(TREE_TRIAL)/$(v)/rgn_path/final/rgn_path.def flow/common/views.tcl))
$(TREE_TRIAL)/%/rgn_path/views/rgn_path.lef:
	mkdir -p $(@D)
	for corner in slow typ fast; do \
	  LEVEL=rgn_path BUILD=$(TREE_TRIAL)/$* SDC=$(SDC_rgn_path) CORNER=$$corner $(call layout,flow/common/views.tcl) \
	    > $(@D)/$$corner.log 2>&1 || exit 1; \
	done

# the recovered top reads the views of the recovered partition
$(TREE_TRIAL)/recover/rgn_top/post/rgn_top.odb: $(TREE_TRIAL)/recover/rgn_path/views/rgn_path.lef

# the clock network of release 1.0's layouts, measured as the trial's
tree-trial-base:
	@for level in $(LEVELS); do for stage in cts final; do \
	  spef=; [ $$stage = final ] && spef=$(TRIAL_BASE)/$$level/final; \
	  mkdir -p $(TREE_TRIAL)/base/$$level; \
	  LEVEL=$$level BUILD=$(TRIAL_BASE) STAGE=$$stage CORNERS="slow typ" SDC=sdc/$${level}_func.sdc CLOCK=core_clk \
	    OUT=$(TREE_TRIAL)/base/$$level/clock_$$stage SPEF_DIR=$$spef $(call layout_check,scripts/clock_network.tcl) \
	    > $(TREE_TRIAL)/base/$$level/clock_$$stage.log 2>&1 || exit 1; \
	  echo "base $$level $$stage: $$(tr '\n' ' ' < $(TREE_TRIAL)/base/$$level/clock_$$stage/figures.txt)"; \
	done; done

tree-trial: $(foreach v,tree recover,$(foreach l,$(LEVELS),$(TREE_TRIAL)/$(v)/$(l)/final/$(l).def))
	@for variant in tree recover; do for level in $(LEVELS); do for stage in cts final; do \
	  figures=$(TREE_TRIAL)/$$variant/$$level/clock_$$stage/figures.txt; \
	  [ -f $$figures ] && echo "$$variant $$level $$stage: $$(tr '\n' ' ' < $$figures)"; \
	done; echo "$$variant $$level final timing: $$(tr '\n' ' ' < $(TREE_TRIAL)/$$variant/$$level/final/figures.txt)"; \
	done; done; true

# release 2.1's pictures as release 2.0's, and the top's core reset on its routed layout
PICTURES_2_1_LAYOUTS ?= $(BUILD)/release_2_1
PICTURES_2_1 := $(BUILD)/pictures_2_1
COMMITTED_PICTURES_2_1 := $(foreach l,$(LEVELS),$(foreach v,floorplan place final congestion,$(l)_2_1_$(v).png)) \
  rgn_top_2_1_reset.png

$(foreach l,$(LEVELS),$(eval $(call release_picture,2_1,$(l),floorplan,floorplan,$(l) release 2.1 floorplan)))
$(foreach l,$(LEVELS),$(eval $(call release_picture,2_1,$(l),units,place,$(l) release 2.1 placed)))
$(foreach l,$(LEVELS),$(eval $(call release_picture,2_1,$(l),units,final,$(l) release 2.1 routed)))
$(eval $(call release_picture,2_1,rgn_top,reset,final,rgn_top release 2.1 core reset,reset))

CONGESTION_LEFS_2_1_rgn_path := $(filter-out $(BUILD)/%,$(LEFS_rgn_path))
CONGESTION_LEFS_2_1_rgn_top := $(filter-out $(BUILD)/%,$(LEFS_rgn_top)) $(PICTURES_2_1_LAYOUTS)/rgn_path/views/rgn_path.lef
$(foreach l,$(LEVELS),$(eval $(call release_congestion,2_1,$(l))))

.PHONY: pictures-2.1 pictures-2.1-commit pictures-2.1-fails
pictures-2.1: $(addprefix $(PICTURES_2_1)/,$(COMMITTED_PICTURES_2_1))
	@$(foreach l,$(LEVELS),grep -h '^floorplan:' $(PICTURES_2_1)/$(l)_2_1_floorplan.log | sed 's/^/$(l) /';)
	@grep -h '^reset' $(PICTURES_2_1)/rgn_top_2_1_reset.log

pictures-2.1-commit: pictures-2.1
	mkdir -p runs/pictures
	cp $(addprefix $(PICTURES_2_1)/,$(COMMITTED_PICTURES_2_1)) runs/pictures/

# release 2.0's cases on release 2.1's layouts; the reset view must also fail on release 2.0's
# routed top, which has no bypass mux, and on a driver net whose wire is taken out
reset_fails = LEVEL=rgn_top VIEW=reset BUILD=$(2) DEF=$(3) PICTURE=$(PICTURES_2_1)/fails/$(1).ppm $(picture) \
  > $(PICTURES_2_1)/fails/$(1).log 2>&1

pictures-2.1-fails:
	$(call release_picture_fails,2_1)
	$(call need_layout,$(PICTURES_2_0_LAYOUTS)/rgn_top/final/rgn_top.def)
	$(call need_layout,$(PICTURES_2_1_LAYOUTS)/rgn_top/final/rgn_top.def)
	if $(call reset_fails,no_bypass,$(PICTURES_2_0_LAYOUTS),$(PICTURES_2_0_LAYOUTS)/rgn_top/final/rgn_top.def); then \
	  echo "FAIL the reset view drew release 2.0's top"; exit 1; fi
	grep 'no cell core_reset_bypass' $(PICTURES_2_1)/fails/no_bypass.log
	awk '/^    - core_reset_path2_n / { print $$0 " ;"; skip = !/;$$/; next } skip { skip = !/;$$/; next } { print }' \
	  $(PICTURES_2_1_LAYOUTS)/rgn_top/final/rgn_top.def > $(PICTURES_2_1)/fails/unrouted.def
	if $(call reset_fails,unrouted,$(PICTURES_2_1_LAYOUTS),$(PICTURES_2_1)/fails/unrouted.def); then \
	  echo "FAIL the reset view drew a driver net without its wire"; exit 1; fi
	grep 'core_reset_path2_n has no routed wire' $(PICTURES_2_1)/fails/unrouted.log
	echo "ok   no keep-out, a renamed macro, a row in a halo, a narrow picture, a missing report, no bypass mux and an unrouted reset net each fail"

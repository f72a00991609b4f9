# release 2.3's pictures as release 2.2's
PICTURES_2_3_LAYOUTS ?= $(BUILD)/release_2_3
PICTURES_2_3 := $(BUILD)/pictures_2_3
# the partition's placement-stage global route ends one track over, where the partition allows
# none, so its congestion map is not drawn (record "Release 2.3", Layout)
COMMITTED_PICTURES_2_3 := $(foreach l,$(LEVELS),$(foreach v,floorplan place final,$(l)_2_3_$(v).png)) \
  rgn_top_2_3_congestion.png rgn_top_2_3_reset.png

$(foreach l,$(LEVELS),$(eval $(call release_picture,2_3,$(l),floorplan,floorplan,$(l) release 2.3 floorplan)))
$(foreach l,$(LEVELS),$(eval $(call release_picture,2_3,$(l),units,place,$(l) release 2.3 placed)))
$(foreach l,$(LEVELS),$(eval $(call release_picture,2_3,$(l),units,final,$(l) release 2.3 routed)))
$(eval $(call release_picture,2_3,rgn_top,reset,final,rgn_top release 2.3 core reset,reset))

CONGESTION_LEFS_2_3_rgn_path := $(filter-out $(BUILD)/%,$(LEFS_rgn_path))
CONGESTION_LEFS_2_3_rgn_top := $(filter-out $(BUILD)/%,$(LEFS_rgn_top)) $(PICTURES_2_3_LAYOUTS)/rgn_path/views/rgn_path.lef
$(foreach l,$(LEVELS),$(eval $(call release_congestion,2_3,$(l))))

.PHONY: pictures-2.3 pictures-2.3-commit
pictures-2.3: $(addprefix $(PICTURES_2_3)/,$(COMMITTED_PICTURES_2_3))
	@$(foreach l,$(LEVELS),grep -h '^floorplan:' $(PICTURES_2_3)/$(l)_2_3_floorplan.log | sed 's/^/$(l) /';)
	@grep -h '^reset' $(PICTURES_2_3)/rgn_top_2_3_reset.log

pictures-2.3-commit: pictures-2.3
	mkdir -p runs/pictures
	cp $(addprefix $(PICTURES_2_3)/,$(COMMITTED_PICTURES_2_3)) runs/pictures/

# the congestion maps read the global-route stage, which the release's layouts do not need
ifndef LAYOUTS_GIVEN
$(foreach l,$(LEVELS),$(eval $(PICTURES_2_3)/$(l)_2_3_congestion.png: $(PICTURES_2_3_LAYOUTS)/$(l)/groute/$(l).rpt))
endif

# release 2.2's pictures as release 2.1's, the top's core reset included
PICTURES_2_2_LAYOUTS ?= $(BUILD)/release_2_2
PICTURES_2_2 := $(BUILD)/pictures_2_2
COMMITTED_PICTURES_2_2 := $(foreach l,$(LEVELS),$(foreach v,floorplan place final congestion,$(l)_2_2_$(v).png)) \
  rgn_top_2_2_reset.png

$(foreach l,$(LEVELS),$(eval $(call release_picture,2_2,$(l),floorplan,floorplan,$(l) release 2.2 floorplan)))
$(foreach l,$(LEVELS),$(eval $(call release_picture,2_2,$(l),units,place,$(l) release 2.2 placed)))
$(foreach l,$(LEVELS),$(eval $(call release_picture,2_2,$(l),units,final,$(l) release 2.2 routed)))
$(eval $(call release_picture,2_2,rgn_top,reset,final,rgn_top release 2.2 core reset,reset))

CONGESTION_LEFS_2_2_rgn_path := $(filter-out $(BUILD)/%,$(LEFS_rgn_path))
CONGESTION_LEFS_2_2_rgn_top := $(filter-out $(BUILD)/%,$(LEFS_rgn_top)) $(PICTURES_2_2_LAYOUTS)/rgn_path/views/rgn_path.lef
$(foreach l,$(LEVELS),$(eval $(call release_congestion,2_2,$(l))))

.PHONY: pictures-2.2 pictures-2.2-commit
pictures-2.2: $(addprefix $(PICTURES_2_2)/,$(COMMITTED_PICTURES_2_2))
	@$(foreach l,$(LEVELS),grep -h '^floorplan:' $(PICTURES_2_2)/$(l)_2_2_floorplan.log | sed 's/^/$(l) /';)
	@grep -h '^reset' $(PICTURES_2_2)/rgn_top_2_2_reset.log

pictures-2.2-commit: pictures-2.2
	mkdir -p runs/pictures
	cp $(addprefix $(PICTURES_2_2)/,$(COMMITTED_PICTURES_2_2)) runs/pictures/

# the congestion maps read the global-route stage, which the release's layouts do not need
ifndef LAYOUTS_GIVEN
$(foreach l,$(LEVELS),$(eval $(PICTURES_2_2)/$(l)_2_2_congestion.png: $(PICTURES_2_2_LAYOUTS)/$(l)/groute/$(l).rpt))
endif

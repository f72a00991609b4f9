# release 2.4's pictures: its floorplans, placements and partition are release 2.3's, so only the
# top's routed layout and its core reset are drawn
PICTURES_2_4_LAYOUTS ?= $(BUILD)/release_2_4
PICTURES_2_4 := $(BUILD)/pictures_2_4
COMMITTED_PICTURES_2_4 := rgn_top_2_4_final.png rgn_top_2_4_reset.png

$(eval $(call release_picture,2_4,rgn_top,units,final,rgn_top release 2.4 routed))
$(eval $(call release_picture,2_4,rgn_top,reset,final,rgn_top release 2.4 core reset,reset))

.PHONY: pictures-2.4 pictures-2.4-commit
pictures-2.4: $(addprefix $(PICTURES_2_4)/,$(COMMITTED_PICTURES_2_4))
	@grep -h '^reset' $(PICTURES_2_4)/rgn_top_2_4_reset.log

pictures-2.4-commit: pictures-2.4
	mkdir -p runs/pictures
	cp $(addprefix $(PICTURES_2_4)/,$(COMMITTED_PICTURES_2_4)) runs/pictures/

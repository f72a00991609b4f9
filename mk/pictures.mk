# pictures of both levels: the units over the placed and the routed layout, and the placement
# density; the viewer writes a PPM, which is then packed into a palette PNG
PICTURES := $(BUILD)/pictures
PICTURE_WIDTH ?= 4000

# the viewer highlights and labels only with its window open, so it runs with -gui offscreen
picture_at = QT_QPA_PLATFORM=offscreen WIDTH=$(1) openroad -gui -threads 2 -no_splash -exit flow/common/picture.tcl
picture = $(call picture_at,$(PICTURE_WIDTH))

# instances whose names match a pattern, on the routed layouts of release 1.1
SPARE_PATTERN ?= spare_*
SPARE_LAYOUTS ?= $(BUILD)/release_1_1
SPARE_NAME ?= spare

# the chosen pictures, as committed to runs/pictures
COMMITTED_PICTURES := $(foreach l,$(LEVELS),$(l)_place.png $(l)_final.png $(l)_density.png)

.PHONY: pictures pictures-commit pictures-spare pictures-spare-commit picture-fails

# level, view, layout, title, picture, build tree with the partition's views
define draw_picture
$(5): $(3) flow/common/picture.tcl scripts/palette_png.py $(if $(filter rgn_top,$(1)),$(6)/rgn_path/views/rgn_path.lef)
	mkdir -p $$(@D)
	BUILD=$(6) LEVEL=$(1) VIEW=$(2) DEF=$(3) TITLE="$(4)" PICTURE=$$(@:.png=.ppm) $$(picture) > $$(@:.png=.log) 2>&1 \
	  || (tail -3 $$(@:.png=.log); exit 1)
	$(PYTHON) scripts/palette_png.py $$(@:.png=.ppm) $$@ >> $$(@:.png=.log)
	tail -1 $$(@:.png=.log)
	rm $$(@:.png=.ppm)
endef
$(foreach l,$(LEVELS),$(eval $(call draw_picture,$(l),units,$(BUILD)/$(l)/place/$(l).def,$(l) placed,$(PICTURES)/$(l)_place.png,$(BUILD))))
$(foreach l,$(LEVELS),$(eval $(call draw_picture,$(l),units,$(BUILD)/$(l)/final/$(l).def,$(l) routed,$(PICTURES)/$(l)_final.png,$(BUILD))))
$(foreach l,$(LEVELS),$(eval $(call draw_picture,$(l),density,$(BUILD)/$(l)/place/$(l).def,$(l) placement density,$(PICTURES)/$(l)_density.png,$(BUILD))))

pictures: $(addprefix $(PICTURES)/,$(COMMITTED_PICTURES))

pictures-commit: pictures
	mkdir -p runs/pictures
	cp $(addprefix $(PICTURES)/,$(COMMITTED_PICTURES)) runs/pictures/

# the pattern is read at run time, so these are drawn on every call
define spare_picture
$(PICTURES)/$(1)_$(SPARE_NAME).png: $(SPARE_LAYOUTS)/$(1)/final/$(1).def flow/common/picture.tcl scripts/palette_png.py FORCE
	mkdir -p $(PICTURES)
	LEVEL=$(1) VIEW=match PATTERN='$(SPARE_PATTERN)' DEF=$$< TITLE="$(1) routed, $(SPARE_PATTERN)" \
	  PICTURE=$$(@:.png=.ppm) $$(picture) > $$(@:.png=.log) 2>&1 || (tail -3 $$(@:.png=.log); exit 1)
	grep '^match:' $$(@:.png=.log)
	$(PYTHON) scripts/palette_png.py $$(@:.png=.ppm) $$@ >> $$(@:.png=.log)
	tail -1 $$(@:.png=.log)
	rm $$(@:.png=.ppm)
endef
$(foreach l,$(LEVELS),$(eval $(call spare_picture,$(l))))

pictures-spare: $(foreach l,$(LEVELS),$(PICTURES)/$(l)_$(SPARE_NAME).png)

pictures-spare-commit: pictures-spare
	mkdir -p runs/pictures
	cp $(foreach l,$(LEVELS),$(PICTURES)/$(l)_$(SPARE_NAME).png) runs/pictures/

# a pattern that matches nothing, a unit renamed away and a narrow picture must each fail
picture-fails: $(BUILD)/rgn_path/place/rgn_path.def
	mkdir -p $(PICTURES)/fails
	if LEVEL=rgn_path VIEW=match PATTERN='no_such_cell_*' DEF=$< PICTURE=$(PICTURES)/fails/match.ppm \
	  $(picture) > $(PICTURES)/fails/match.log 2>&1; then echo "FAIL a pattern without a match drew a picture"; exit 1; fi
	grep 'no instance matches' $(PICTURES)/fails/match.log
	sed 's/u_bist\\\//u_test\\\//g' $< > $(PICTURES)/fails/renamed.def
	if LEVEL=rgn_path DEF=$(PICTURES)/fails/renamed.def PICTURE=$(PICTURES)/fails/renamed.ppm \
	  $(picture) > $(PICTURES)/fails/renamed.log 2>&1; then echo "FAIL a unit without instances drew a picture"; exit 1; fi
	grep 'no instance of BIST' $(PICTURES)/fails/renamed.log
	LEVEL=rgn_path VIEW=density DEF=$< PICTURE=$(PICTURES)/fails/narrow.ppm $(call picture_at,1000) \
	  > $(PICTURES)/fails/narrow.log 2>&1
	if $(PYTHON) scripts/palette_png.py $(PICTURES)/fails/narrow.ppm $(PICTURES)/fails/narrow.png; then \
	  echo "FAIL a picture 1000 pixels wide passed"; exit 1; fi
	echo "ok   a pattern without a match, a missing unit and a narrow picture each fail"

# release 1.3's pictures from the layouts under PICTURE_BUILD: the units placed and routed, and
# the clock gates with their registers on the routed layout
PICTURE_BUILD ?= $(BUILD)/release_1_3
PICTURES_1_3 := $(BUILD)/pictures_1_3
COMMITTED_PICTURES_1_3 := $(foreach l,$(LEVELS),$(l)_1_3_place.png $(l)_1_3_final.png $(l)_1_3_gates.png)

$(foreach l,$(LEVELS),$(eval $(call draw_picture,$(l),units,$(PICTURE_BUILD)/$(l)/place/$(l).def,$(l) release 1.3 placed,\
  $(PICTURES_1_3)/$(l)_1_3_place.png,$(PICTURE_BUILD))))
$(foreach l,$(LEVELS),$(eval $(call draw_picture,$(l),units,$(PICTURE_BUILD)/$(l)/final/$(l).def,$(l) release 1.3 routed,\
  $(PICTURES_1_3)/$(l)_1_3_final.png,$(PICTURE_BUILD))))
$(foreach l,$(LEVELS),$(eval $(call draw_picture,$(l),gates,$(PICTURE_BUILD)/$(l)/final/$(l).def,$(l) release 1.3 gates,\
  $(PICTURES_1_3)/$(l)_1_3_gates.png,$(PICTURE_BUILD))))

.PHONY: pictures-1.3 pictures-1.3-commit pictures-1.3-fails
pictures-1.3: $(addprefix $(PICTURES_1_3)/,$(COMMITTED_PICTURES_1_3))
	@$(foreach l,$(LEVELS),grep -h '^gates:' $(PICTURES_1_3)/$(l)_1_3_gates.log | sed 's/^/$(l) /';)

pictures-1.3-commit: pictures-1.3
	mkdir -p runs/pictures
	cp $(addprefix $(PICTURES_1_3)/,$(COMMITTED_PICTURES_1_3)) runs/pictures/

# the gate view must fail on a partition whose registers lost their clock pins and on one whose
# gates drive no net
pictures-1.3-fails: $(PICTURE_BUILD)/rgn_path/final/rgn_path.def
	mkdir -p $(PICTURES_1_3)/fails
	sed -E 's/\( [^ ]+ CLK \)//g' $< > $(PICTURES_1_3)/fails/unclocked.def
	if LEVEL=rgn_path VIEW=gates DEF=$(PICTURES_1_3)/fails/unclocked.def PICTURE=$(PICTURES_1_3)/fails/unclocked.ppm \
	  $(picture) > $(PICTURES_1_3)/fails/unclocked.log 2>&1; then echo "FAIL gates without registers drew a picture"; exit 1; fi
	grep 'clocks no register' $(PICTURES_1_3)/fails/unclocked.log
	sed -E 's/\( [^ ]+ GCLK \)//g' $< > $(PICTURES_1_3)/fails/undriven.def
	if LEVEL=rgn_path VIEW=gates DEF=$(PICTURES_1_3)/fails/undriven.def PICTURE=$(PICTURES_1_3)/fails/undriven.ppm \
	  $(picture) > $(PICTURES_1_3)/fails/undriven.log 2>&1; then echo "FAIL gates without an output net drew a picture"; exit 1; fi
	grep 'drives no net' $(PICTURES_1_3)/fails/undriven.log
	echo "ok   gates that clock no register and gates that drive no net each fail"

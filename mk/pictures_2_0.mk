# a release's pictures from the layouts under PICTURES_X_Y_LAYOUTS: the floorplan before
# placement, the units placed and routed, and the global route's overflow at the groute stage.
# The layouts are read where they stand and are never prerequisites, so that no picture makes a
# layout stage run again; the pictures are drawn on every call.
PICTURES_2_0_LAYOUTS ?= $(BUILD)/release_2_0
PICTURES_2_0 := $(BUILD)/pictures_2_0
COMMITTED_PICTURES_2_0 := $(foreach l,$(LEVELS),$(foreach v,floorplan place final congestion,$(l)_2_0_$(v).png))

# a layout that is missing fails before the viewer starts
need_layout = test -f $(1) || (echo "FAIL $(1) is missing"; exit 1)

# release (2_0), level, view, stage, title, and the picture's name where it is not the stage's
define release_picture
$(PICTURES_$(1))/$(2)_$(1)_$(or $(6),$(4)).png: flow/common/picture.tcl scripts/palette_png.py FORCE
	mkdir -p $$(@D)
	$$(call need_layout,$(PICTURES_$(1)_LAYOUTS)/$(2)/$(4)/$(2).def)
	BUILD=$(PICTURES_$(1)_LAYOUTS) RELEASE=$(subst _,.,$(1)) LEVEL=$(2) VIEW=$(3) DEF=$(PICTURES_$(1)_LAYOUTS)/$(2)/$(4)/$(2).def \
	  TITLE="$(5)" PICTURE=$$(@:.png=.ppm) $$(picture) > $$(@:.png=.log) 2>&1 || (tail -3 $$(@:.png=.log); exit 1)
	$(PYTHON) scripts/palette_png.py --width $(PICTURE_WIDTH) $$(@:.png=.ppm) $$@ >> $$(@:.png=.log)
	tail -1 $$(@:.png=.log)
	rm $$(@:.png=.ppm)
endef
$(foreach l,$(LEVELS),$(eval $(call release_picture,2_0,$(l),floorplan,floorplan,$(l) release 2.0 floorplan)))
$(foreach l,$(LEVELS),$(eval $(call release_picture,2_0,$(l),units,place,$(l) release 2.0 placed)))
$(foreach l,$(LEVELS),$(eval $(call release_picture,2_0,$(l),units,final,$(l) release 2.0 routed)))

# the groute stage reads the layout after the placement repairs and writes its report only where
# an edge is over capacity, so a missing report counts as none only beside the stage's summary
CONGESTION_LEFS_2_0_rgn_path := $(filter-out $(BUILD)/%,$(LEFS_rgn_path))
CONGESTION_LEFS_2_0_rgn_top := $(filter-out $(BUILD)/%,$(LEFS_rgn_top)) $(PICTURES_2_0_LAYOUTS)/rgn_path/views/rgn_path.lef
CONGESTION_MARK ?= 30

# release, level
define release_congestion
$(PICTURES_$(1))/$(2)_$(1)_congestion.png: scripts/congestion_picture.py scripts/palette_png.py FORCE
	mkdir -p $$(@D)
	$$(call need_layout,$(PICTURES_$(1)_LAYOUTS)/$(2)/eco/$(2).def)
	$(PYTHON) scripts/congestion_picture.py --def $(PICTURES_$(1)_LAYOUTS)/$(2)/eco/$(2).def \
	  --report $(PICTURES_$(1)_LAYOUTS)/$(2)/groute/congestion.rpt --finished $(PICTURES_$(1)_LAYOUTS)/$(2)/groute/$(2).rpt \
	  $$(foreach f,$$(CONGESTION_LEFS_$(1)_$(2)),--lef $$(f)) $$(foreach b,$(BLACKBOXES_$(2)),--partition $$(b)) \
	  --width $(PICTURE_WIDTH) --mark $(CONGESTION_MARK) --title "$(2) release $(subst _,.,$(1)) global route" \
	  --out $$(@:.png=.ppm) > $$(@:.png=.log) 2>&1 || (tail -3 $$(@:.png=.log); exit 1)
	$(PYTHON) scripts/palette_png.py --width $(PICTURE_WIDTH) $$(@:.png=.ppm) $$@ >> $$(@:.png=.log)
	tail -2 $$(@:.png=.log)
	rm $$(@:.png=.ppm)
endef
$(foreach l,$(LEVELS),$(eval $(call release_congestion,2_0,$(l))))

.PHONY: pictures-2.0 pictures-2.0-commit pictures-2.0-fails
pictures-2.0: $(addprefix $(PICTURES_2_0)/,$(COMMITTED_PICTURES_2_0))
	@$(foreach l,$(LEVELS),grep -h '^floorplan:' $(PICTURES_2_0)/$(l)_2_0_floorplan.log | sed 's/^/$(l) /';)

pictures-2.0-commit: pictures-2.0
	mkdir -p runs/pictures
	cp $(addprefix $(PICTURES_2_0)/,$(COMMITTED_PICTURES_2_0)) runs/pictures/

# the floorplan view must fail without the keep-out, with a macro renamed and with a row in a
# halo; the width check on a picture one pixel narrow, and the overflow map without the report
# and the stage's summary
floorplan_fails = LEVEL=$(1) VIEW=floorplan RELEASE=$(subst _,.,$(4)) BUILD=$(PICTURES_$(4)_LAYOUTS) \
  DEF=$(PICTURES_$(4))/fails/$(2).def PICTURE=$(PICTURES_$(4))/fails/$(2).ppm \
  $(call picture_at,$(or $(3),$(PICTURE_WIDTH))) > $(PICTURES_$(4))/fails/$(2).log 2>&1

# the cases as recipe lines, for a release
define release_picture_fails
mkdir -p $(PICTURES_$(1))/fails
$(call need_layout,$(PICTURES_$(1)_LAYOUTS)/rgn_top/floorplan/rgn_top.def)
$(call need_layout,$(PICTURES_$(1)_LAYOUTS)/rgn_path/floorplan/rgn_path.def)
sed -E '/^BLOCKAGES/,/^END BLOCKAGES/s/^( +- LAYER Metal3 RECT \( [0-9]+ [0-9]+ \) \( )([0-9]+)/\11\2/' \
  $(PICTURES_$(1)_LAYOUTS)/rgn_top/floorplan/rgn_top.def > $(PICTURES_$(1))/fails/keepout.def
if $(call floorplan_fails,rgn_top,keepout,,$(1)); then echo "FAIL a keep-out open on Metal3 drew a picture"; exit 1; fi
grep 'boxes obstruct all' $(PICTURES_$(1))/fails/keepout.log
sed 's/u_ant_bank2/u_ant_bank9/g' $(PICTURES_$(1)_LAYOUTS)/rgn_top/floorplan/rgn_top.def > $(PICTURES_$(1))/fails/renamed.def
if $(call floorplan_fails,rgn_top,renamed,,$(1)); then echo "FAIL a renamed macro drew a picture"; exit 1; fi
grep 'not in the floorplan' $(PICTURES_$(1))/fails/renamed.log
sed '0,/^ROW /s//ROW ROW_IN_HALO CoreSite 400000 500000 N DO 100 BY 1 STEP 480 0 ;\nROW /' \
  $(PICTURES_$(1)_LAYOUTS)/rgn_path/floorplan/rgn_path.def > $(PICTURES_$(1))/fails/halo.def
if $(call floorplan_fails,rgn_path,halo,,$(1)); then echo "FAIL a row in a halo drew a picture"; exit 1; fi
grep 'enters the' $(PICTURES_$(1))/fails/halo.log
cp $(PICTURES_$(1)_LAYOUTS)/rgn_path/floorplan/rgn_path.def $(PICTURES_$(1))/fails/narrow.def
$(call floorplan_fails,rgn_path,narrow,3999,$(1))
if $(PYTHON) scripts/palette_png.py --width $(PICTURE_WIDTH) $(PICTURES_$(1))/fails/narrow.ppm $(PICTURES_$(1))/fails/narrow.png; then \
  echo "FAIL a picture 3999 pixels wide passed"; exit 1; fi
if $(PYTHON) scripts/congestion_picture.py --def $(PICTURES_$(1)_LAYOUTS)/rgn_path/eco/rgn_path.def \
  --report $(PICTURES_$(1))/fails/none.rpt --finished $(PICTURES_$(1))/fails/none_summary.rpt --out $(PICTURES_$(1))/fails/none.ppm \
  > $(PICTURES_$(1))/fails/none.log 2>&1; then echo "FAIL an overflow map without report or summary was drawn"; exit 1; fi
endef

pictures-2.0-fails:
	$(call release_picture_fails,2_0)
	echo "ok   no keep-out, a renamed macro, a row in a halo, a narrow picture and a missing report each fail"

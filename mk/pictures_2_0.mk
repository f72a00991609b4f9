# release 2.0's pictures from the layouts under PICTURES_2_0_LAYOUTS: the floorplan before
# placement, the units placed and routed, and the global route's overflow at the groute stage.
# The layouts are read where they stand and are never prerequisites, so that no picture makes a
# layout stage run again; the pictures are drawn on every call.
PICTURES_2_0_LAYOUTS ?= $(BUILD)/release_2_0
PICTURES_2_0 := $(BUILD)/pictures_2_0
COMMITTED_PICTURES_2_0 := $(foreach l,$(LEVELS),$(foreach v,floorplan place final congestion,$(l)_2_0_$(v).png))

# a layout that is missing fails before the viewer starts
need_layout = test -f $(1) || (echo "FAIL $(1) is missing"; exit 1)

# level, view, stage, title
define picture_2_0
$(PICTURES_2_0)/$(1)_2_0_$(3).png: flow/common/picture.tcl scripts/palette_png.py FORCE
	mkdir -p $$(@D)
	$$(call need_layout,$(PICTURES_2_0_LAYOUTS)/$(1)/$(3)/$(1).def)
	BUILD=$(PICTURES_2_0_LAYOUTS) RELEASE=2.0 LEVEL=$(1) VIEW=$(2) DEF=$(PICTURES_2_0_LAYOUTS)/$(1)/$(3)/$(1).def \
	  TITLE="$(4)" PICTURE=$$(@:.png=.ppm) $$(picture) > $$(@:.png=.log) 2>&1 || (tail -3 $$(@:.png=.log); exit 1)
	$(PYTHON) scripts/palette_png.py --width $(PICTURE_WIDTH) $$(@:.png=.ppm) $$@ >> $$(@:.png=.log)
	tail -1 $$(@:.png=.log)
	rm $$(@:.png=.ppm)
endef
$(foreach l,$(LEVELS),$(eval $(call picture_2_0,$(l),floorplan,floorplan,$(l) release 2.0 floorplan)))
$(foreach l,$(LEVELS),$(eval $(call picture_2_0,$(l),units,place,$(l) release 2.0 placed)))
$(foreach l,$(LEVELS),$(eval $(call picture_2_0,$(l),units,final,$(l) release 2.0 routed)))

# the groute stage reads the layout after the placement repairs and writes its report only where
# an edge is over capacity, so a missing report counts as none only beside the stage's summary
CONGESTION_LEFS_2_0_rgn_path := $(filter-out $(BUILD)/%,$(LEFS_rgn_path))
CONGESTION_LEFS_2_0_rgn_top := $(filter-out $(BUILD)/%,$(LEFS_rgn_top)) $(PICTURES_2_0_LAYOUTS)/rgn_path/views/rgn_path.lef
CONGESTION_MARK ?= 30

define congestion_2_0
$(PICTURES_2_0)/$(1)_2_0_congestion.png: scripts/congestion_picture.py scripts/palette_png.py FORCE
	mkdir -p $$(@D)
	$$(call need_layout,$(PICTURES_2_0_LAYOUTS)/$(1)/eco/$(1).def)
	$(PYTHON) scripts/congestion_picture.py --def $(PICTURES_2_0_LAYOUTS)/$(1)/eco/$(1).def \
	  --report $(PICTURES_2_0_LAYOUTS)/$(1)/groute/congestion.rpt --finished $(PICTURES_2_0_LAYOUTS)/$(1)/groute/$(1).rpt \
	  $$(foreach f,$$(CONGESTION_LEFS_2_0_$(1)),--lef $$(f)) $$(foreach b,$(BLACKBOXES_$(1)),--partition $$(b)) \
	  --width $(PICTURE_WIDTH) --mark $(CONGESTION_MARK) --title "$(1) release 2.0 global route" \
	  --out $$(@:.png=.ppm) > $$(@:.png=.log) 2>&1 || (tail -3 $$(@:.png=.log); exit 1)
	$(PYTHON) scripts/palette_png.py --width $(PICTURE_WIDTH) $$(@:.png=.ppm) $$@ >> $$(@:.png=.log)
	tail -2 $$(@:.png=.log)
	rm $$(@:.png=.ppm)
endef
$(foreach l,$(LEVELS),$(eval $(call congestion_2_0,$(l))))

.PHONY: pictures-2.0 pictures-2.0-commit pictures-2.0-fails
pictures-2.0: $(addprefix $(PICTURES_2_0)/,$(COMMITTED_PICTURES_2_0))
	@$(foreach l,$(LEVELS),grep -h '^floorplan:' $(PICTURES_2_0)/$(l)_2_0_floorplan.log | sed 's/^/$(l) /';)

pictures-2.0-commit: pictures-2.0
	mkdir -p runs/pictures
	cp $(addprefix $(PICTURES_2_0)/,$(COMMITTED_PICTURES_2_0)) runs/pictures/

# the floorplan view must fail without the keep-out, with a macro renamed and with a row in a
# halo; the width check on a picture one pixel narrow, and the overflow map without the report
# and the stage's summary
FAILS_2_0 := $(PICTURES_2_0)/fails
floorplan_fails = LEVEL=$(1) VIEW=floorplan RELEASE=2.0 BUILD=$(PICTURES_2_0_LAYOUTS) DEF=$(FAILS_2_0)/$(2).def \
  PICTURE=$(FAILS_2_0)/$(2).ppm $(call picture_at,$(or $(3),$(PICTURE_WIDTH))) > $(FAILS_2_0)/$(2).log 2>&1
pictures-2.0-fails:
	mkdir -p $(FAILS_2_0)
	$(call need_layout,$(PICTURES_2_0_LAYOUTS)/rgn_top/floorplan/rgn_top.def)
	$(call need_layout,$(PICTURES_2_0_LAYOUTS)/rgn_path/floorplan/rgn_path.def)
	sed -E '/^BLOCKAGES/,/^END BLOCKAGES/s/^( +- LAYER Metal3 RECT \( [0-9]+ [0-9]+ \) \( )([0-9]+)/\11\2/' \
	  $(PICTURES_2_0_LAYOUTS)/rgn_top/floorplan/rgn_top.def > $(FAILS_2_0)/keepout.def
	if $(call floorplan_fails,rgn_top,keepout); then echo "FAIL a keep-out open on Metal3 drew a picture"; exit 1; fi
	grep 'boxes obstruct all' $(FAILS_2_0)/keepout.log
	sed 's/u_ant_bank2/u_ant_bank9/g' $(PICTURES_2_0_LAYOUTS)/rgn_top/floorplan/rgn_top.def > $(FAILS_2_0)/renamed.def
	if $(call floorplan_fails,rgn_top,renamed); then echo "FAIL a renamed macro drew a picture"; exit 1; fi
	grep 'not in the floorplan' $(FAILS_2_0)/renamed.log
	sed '0,/^ROW /s//ROW ROW_IN_HALO CoreSite 400000 500000 N DO 100 BY 1 STEP 480 0 ;\nROW /' \
	  $(PICTURES_2_0_LAYOUTS)/rgn_path/floorplan/rgn_path.def > $(FAILS_2_0)/halo.def
	if $(call floorplan_fails,rgn_path,halo); then echo "FAIL a row in a halo drew a picture"; exit 1; fi
	grep 'enters the' $(FAILS_2_0)/halo.log
	cp $(PICTURES_2_0_LAYOUTS)/rgn_path/floorplan/rgn_path.def $(FAILS_2_0)/narrow.def
	$(call floorplan_fails,rgn_path,narrow,3999)
	if $(PYTHON) scripts/palette_png.py --width $(PICTURE_WIDTH) $(FAILS_2_0)/narrow.ppm $(FAILS_2_0)/narrow.png; then \
	  echo "FAIL a picture 3999 pixels wide passed"; exit 1; fi
	if $(PYTHON) scripts/congestion_picture.py --def $(PICTURES_2_0_LAYOUTS)/rgn_path/eco/rgn_path.def \
	  --report $(FAILS_2_0)/none.rpt --finished $(FAILS_2_0)/none_summary.rpt --out $(FAILS_2_0)/none.ppm \
	  > $(FAILS_2_0)/none.log 2>&1; then echo "FAIL an overflow map without report or summary was drawn"; exit 1; fi
	echo "ok   no keep-out, a renamed macro, a row in a halo, a narrow picture and a missing report each fail"

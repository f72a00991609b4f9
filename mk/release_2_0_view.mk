# the views of release 2.0 for the chip, in build/release_2_0/handoff
.PHONY: handoff-2.0 chip-view-compare-2.0 chip-view-compare-2.0-fails
ifndef LAYOUTS_GIVEN
handoff-2.0: release-2.0
	$(MAKE) --no-print-directory $(R20_GIVEN) handoff
endif

# the chip's view of release 2.0 against release 1.3's hand-off. Both levels are laid out again in
# the compact outline, so the outline, every pin's place, the supply shapes, the keep-out and every
# Liberty arc move and are listed; ports, pin shapes and layers, pin edges and the order along
# each edge, and the set of arcs must stay
CHIP_VIEW_2_0 := $(BUILD)/chip_view_2_0
compare_views_2_0 = python3 scripts/compare_views.py $(R13)/handoff $(1) --levels $(2) --corners $(VIEW_CORNERS) \
  --mode rgn_top:shift --out $(3) --base-label "release 1.3" --eco-label "release 2.0"

# the top's output buffers were resized, so the largest change at release 1.3's load points falls
# at the old buffers' limit. Every arc is also read at the output load of the constraints
OUTPUT_LOAD := $(shell sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' sdc/rgn_common.sdc)

# the pins' causes are the shifts that each level's floorplan stage reports: the top's ports with
# the spine and the antenna strip, the partition's with its south-east corner, and the west part
# of its south row further east, past the top's antenna banks
NUMBER := \([-0-9.]*\)
comma := ,
pin_shifts = sed -n 's/^pins: .* moved by $(NUMBER) um$(2)$$/\1 \2/p' $(R20)/$(1)/floorplan/floorplan.log
view_2_0_causes = --pin-cause "rgn_top:north:$$1:with the spine" --pin-cause "rgn_top:south:$$1:with the spine" \
  --pin-cause "rgn_top:west:$$2:centred on the antenna strip" \
  --pin-cause "rgn_path:east:0:at the same distance from the south-east corner" \
  --pin-cause "rgn_path:south:$$3:at the same distance from the south-east corner" \
  --pin-cause "rgn_path:south:$$(echo "$$3 + $$4" | bc):past the antenna banks of the top"

chip-view-compare-2.0:
	@mkdir -p $(CHIP_VIEW_2_0)
	@start=$$(date +%s.%N); status=0; \
	set -- $$($(call pin_shifts,rgn_top, along the spine and $(NUMBER) um along the band)) \
	  $$($(call pin_shifts,rgn_path,$(comma) the south row.s west part by $(NUMBER) um more)); \
	$(call compare_views_2_0,$(R20)/handoff,$(LEVELS),$(CHIP_VIEW_2_0)) --relayout $(view_2_0_causes) \
	  --load $(OUTPUT_LOAD) || status=1; \
	echo "chip-view-compare-2.0: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; exit $$status

# doctored copies of release 2.0's hand-off, each with one file changed, against release 1.3's
CHIP_VIEW_2_0_CASES := $(CHIP_VIEW_2_0)/cases
view_2_0_doctor = rm -rf $(CHIP_VIEW_2_0_CASES)/$(1) && mkdir -p $(CHIP_VIEW_2_0_CASES)/$(1) && \
  ln -s $(abspath $(R20)/handoff)/* $(CHIP_VIEW_2_0_CASES)/$(1)/ && rm $(CHIP_VIEW_2_0_CASES)/$(1)/$(2) && \
  $(3) $(R20)/handoff/$(2) > $(CHIP_VIEW_2_0_CASES)/$(1)/$(2)

# chip_valid placed on the west edge, and sym_valid and sym_ready, neighbours on the north edge,
# in each other's place
view_2_0_west = awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && $$1 == "-" {pin = $$2} \
  pins && pin == "chip_valid" && $$2 == "PLACED" {sub(/\( [0-9]+ [0-9]+ \)/, "( 360 1000080 )")} {print}'
view_2_0_swap = awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && $$1 == "-" {pin = $$2} \
  pins && pin == "sym_valid" && $$2 == "PLACED" {sub(/1430880/, "1431840")} \
  pins && pin == "sym_ready" && $$2 == "PLACED" {sub(/1431840/, "1430880")} {print}'
view_2_0_rows = awk -F, -v OFS=, '$$3 == "sym_valid" {$$2 = "1431.840"; $$5 = "1431.840"} \
  $$3 == "sym_ready" {$$2 = "1430.880"; $$5 = "1430.880"} {print}'
# bist_done's pin on Metal3 instead of Metal2
view_2_0_layer = awk '$$0 == "  PIN bist_done" {pin = 1} pin && $$1 == "LAYER" && !done {$$2 = "Metal3"; done = 1} \
  $$0 == "  END bist_done" {pin = 0} {print}'
# bist_start without its first arc, and chip_valid's first arc repeated on fabric_clk
view_2_0_drop = awk '$$0 == "    pin(\"bist_start\") {" {pin = 1} \
  pin && $$0 == "      timing() {" {skip = 1; pin = 0} !skip {print} skip && $$0 == "      }" {skip = 0}'
view_2_0_add = awk '$$0 == "    pin(\"chip_valid\") {" {pin = 1} \
  pin && $$0 == "      timing() {" {copy = 1} copy {held = held $$0 "\n"} {print} \
  copy && $$0 == "      }" {copy = 0; pin = 0; sub(/related_pin : "core_clk"/, "related_pin : \"fabric_clk\"", held); \
    printf "%s", held}'
# bist_done 1 um inside the partition's south edge, and chip_valid 0.24 um east of the spine's shift
view_2_0_inside = awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && $$1 == "-" {pin = $$2} \
  pins && pin == "bist_done" && $$2 == "PLACED" {$$5 += 1000} {print}'
view_2_0_stray = awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && $$1 == "-" {pin = $$2} \
  pins && pin == "chip_valid" && $$2 == "PLACED" {$$4 += 240} {print}'
view_2_0_without_pin = awk '$$0 == "  PIN chip_valid" {skip = 1} !skip; $$0 == "  END chip_valid" {skip = 0}'

# case, folder, levels, options, expected outcome, pattern the log must hold
view_2_0_expect = if $(call compare_views_2_0,$(2),$(3),$(CHIP_VIEW_2_0_CASES)/$(1).out) $(4) \
    > $(CHIP_VIEW_2_0_CASES)/$(1).log 2>&1; then outcome=passed; else outcome=failed; fi; \
  if [ $$outcome = $(5) ] && grep -q -e '$(6)' $(CHIP_VIEW_2_0_CASES)/$(1).log; then \
    echo "ok   $(1): $$outcome, $$(grep -m1 -o -e '$(6).*' $(CHIP_VIEW_2_0_CASES)/$(1).log | cut -c1-150)"; \
  else echo "FAIL $(1): $$outcome, expected $(5) with '$(6)' ($(CHIP_VIEW_2_0_CASES)/$(1).log)"; status=1; fi;

chip-view-compare-2.0-fails:
	@start=$$(date +%s.%N); rm -rf $(CHIP_VIEW_2_0_CASES) && mkdir -p $(CHIP_VIEW_2_0_CASES) && \
	$(call view_2_0_doctor,west,rgn_top.def,$(view_2_0_west)) && \
	$(call view_2_0_doctor,swap,rgn_top.def,$(view_2_0_swap)) && \
	$(call view_2_0_doctor,rows,rgn_top_pins.csv,$(view_2_0_rows)) && \
	$(call view_2_0_doctor,layer,rgn_path.lef,$(view_2_0_layer)) && \
	$(call view_2_0_doctor,port,rgn_top.lef,$(view_2_0_without_pin)) && \
	$(call view_2_0_doctor,arc_gone,rgn_path_typ_1p20V_25C.lib,$(view_2_0_drop)) && \
	$(call view_2_0_doctor,arc_new,rgn_top_slow_1p08V_125C.lib,$(view_2_0_add)) && \
	$(call view_2_0_doctor,inside,rgn_path.def,$(view_2_0_inside)) && \
	$(call view_2_0_doctor,stray,rgn_top.def,$(view_2_0_stray)) \
	  || { echo "FAIL the doctored copies could not be made in $(CHIP_VIEW_2_0_CASES)"; exit 1; }; \
	status=0; \
	set -- $$($(call pin_shifts,rgn_top, along the spine and $(NUMBER) um along the band)) \
	  $$($(call pin_shifts,rgn_path,$(comma) the south row.s west part by $(NUMBER) um more)); \
	$(call view_2_0_expect,plain,$(R20)/handoff,rgn_path,,failed,die area) \
	$(call view_2_0_expect,west,$(CHIP_VIEW_2_0_CASES)/west,rgn_top,--relayout,failed,pin chip_valid moved from the north edge to the west edge) \
	$(call view_2_0_expect,swap,$(CHIP_VIEW_2_0_CASES)/swap,rgn_top,--relayout,failed,pin order turned on the north edge: sym_valid now after sym_ready) \
	$(call view_2_0_expect,rows,$(CHIP_VIEW_2_0_CASES)/rows,rgn_top,--relayout,failed,pin order turned on the north edge: sym_valid now after sym_ready) \
	$(call view_2_0_expect,layer,$(CHIP_VIEW_2_0_CASES)/layer,rgn_path,--relayout,failed,pin bist_done port shapes differ) \
	$(call view_2_0_expect,port,$(CHIP_VIEW_2_0_CASES)/port,rgn_top,--relayout,failed,1 pin missing: chip_valid) \
	$(call view_2_0_expect,arc_gone,$(CHIP_VIEW_2_0_CASES)/arc_gone,rgn_path,--relayout,failed,1 arc missing: bist_start from core_clk) \
	$(call view_2_0_expect,arc_new,$(CHIP_VIEW_2_0_CASES)/arc_new,rgn_top,--relayout,failed,1 arc added: chip_valid from fabric_clk) \
	$(call view_2_0_expect,inside,$(CHIP_VIEW_2_0_CASES)/inside,rgn_path,--relayout $(view_2_0_causes),failed,pin bist_done stands 1 um off the line of the south edge) \
	$(call view_2_0_expect,stray,$(CHIP_VIEW_2_0_CASES)/stray,rgn_top,--relayout $(view_2_0_causes),passed,1 pin moved by a shift that no stated cause gives: chip_valid -78.96 um along the north edge) \
	$(call view_2_0_expect,cause_unread,$(R20)/handoff,rgn_top,--relayout --pin-cause "rgn_top:north::with the spine",failed,is not a shift in um) \
	$(call view_2_0_expect,load_outside,$(R20)/handoff,rgn_top,--relayout --load 3,failed,with a load index that does not reach 3 pF) \
	$(call view_2_0_expect,load_unread,$(R20)/handoff,rgn_top,--relayout --load 40fF,failed,invalid float value) \
	echo "chip-view-compare-2.0-fails: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	if [ $$status = 0 ]; then echo "chip-view-compare-2.0-fails PASS"; else echo "chip-view-compare-2.0-fails FAIL"; fi; exit $$status

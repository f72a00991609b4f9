# the global route's overflow over each level's floorplan, from the report of the
# groute stage (placed cells, before the clock tree)
CONGESTION_AREA_rgn_top ?= 1000 760 2120 1480
CONGESTION_AREA_rgn_path ?=

.PHONY: congestion-pictures congestion-picture-fails

define congestion_picture
$(BUILD)/$(1)/groute/congestion.png: $(BUILD)/$(1)/groute/$(1).rpt $(BUILD)/$(1)/eco/$(1).def scripts/congestion_picture.py
	$(PYTHON) scripts/congestion_picture.py --def $(BUILD)/$(1)/eco/$(1).def --report $(BUILD)/$(1)/groute/congestion.rpt \
	  $$(foreach f,$$(LEFS_$(1)),--lef $$(f)) $$(foreach b,$(BLACKBOXES_$(1)),--partition $$(b)) \
	  $$(if $$(CONGESTION_AREA_$(1)),--area $$(CONGESTION_AREA_$(1)) --width 1000) --out $$@
endef
$(foreach l,$(LEVELS),$(eval $(call congestion_picture,$(l))))

congestion-pictures: $(foreach l,$(LEVELS),$(BUILD)/$(l)/groute/congestion.png)

# a report with a line that the script cannot read must fail
congestion-picture-fails: $(BUILD)/rgn_top/eco/rgn_top.def
	mkdir -p $(BUILD)/congestion
	printf 'violation type: Vertical congestion\n\tsrcs: net:a\n\tcomment: capacity:4 usage:5\n' \
	  > $(BUILD)/congestion/unread.rpt
	if $(PYTHON) scripts/congestion_picture.py --def $(BUILD)/rgn_top/eco/rgn_top.def \
	  --report $(BUILD)/congestion/unread.rpt --out $(BUILD)/congestion/unread.png; then \
	  echo "FAIL an unread report gave a picture"; exit 1; fi
	echo "ok: an unread report fails"

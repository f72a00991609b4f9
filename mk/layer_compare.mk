# layer by layer xor of each level's GDS against the layout of the earlier release, the
# front-end layers apart from metal, vias and the rest
LAYER_COMPARE := $(BUILD)/layer_compare
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
compare_gds = $(PYTHON) scripts/compare_gds.py --layers $(LAYER_PROPERTIES) --threads 2
# --metal-only for a change that may touch metal and vias alone
LAYER_OPTIONS ?=
$(foreach l,$(LEVELS),$(eval LAYER_BASE_$(l) ?= $(BUILD)/$(l)/final/$(l).gds))
$(foreach l,$(LEVELS),$(eval LAYER_ECO_$(l) ?= $(BUILD)/release_1_1/$(l)/final/$(l).gds))

.PHONY: layer-compare layer-compare-fails

# the layouts are read as they are and never rebuilt from here
layer-compare:
	@mkdir -p $(LAYER_COMPARE)
	@status=0; $(foreach l,$(LEVELS), \
	  $(compare_gds) --base $(LAYER_BASE_$(l)) --eco $(LAYER_ECO_$(l)) --top $(l) $(LAYER_OPTIONS) \
	    --report $(LAYER_COMPARE)/$(l).txt --csv $(LAYER_COMPARE)/$(l).csv || status=1;) \
	exit $$status

# copies of a layout with one edit each: a standard cell of the top cell moved by two
# sites of 0.48 um, or a 2 x 0.2 um rectangle where a layer is empty, the layer named by
# the kit or given by number
define LAYER_CASE
import re
import sys
import klayout.db as db

source, top_name, edit, target, properties = sys.argv[1:6]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)

if edit == "move":
    filler = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap", "sg13g2_antenna")
    logic = [instance for instance in top.each_inst()
             if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith(filler)]
    logic.sort(key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    instance = logic[len(logic) // 2]
    before = instance.dbbox()
    instance.transform(db.DTrans(0.96, 0))
    print(f"{target}: {instance.cell.name} at ({before.left:.3f} {before.bottom:.3f}) "
          f"moved to ({instance.dbbox().left:.3f} {instance.dbbox().bottom:.3f})")
else:
    number = re.fullmatch(r"(\d+)/(\d+)", edit) or re.search(
        rf"<name>{re.escape(edit)}</name>\s*<source>(\d+)/(\d+)</source>", open(properties).read())
    index = layout.layer(int(number[1]), int(number[2]))
    outline = top.dbbox()
    for step in range(1000):
        box = db.DBox(0, 0, 2.0, 0.2).moved(outline.center().x + step * 1.0, outline.center().y)
        if top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)).at_end():
            break
    else:
        sys.exit(f"{target}: no room for a rectangle on {edit}")
    top.shapes(index).insert(box)
    print(f"{target}: {edit} rectangle added at ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
endef
export LAYER_CASE

LAYER_CASES := $(LAYER_COMPARE)/cases
layer_case = $(PYTHON) -c "$$LAYER_CASE" $(LAYER_BASE_rgn_path) rgn_path $(1) $(LAYER_CASES)/$(2) $(LAYER_PROPERTIES)

# case, exit status it must give, a line its output must hold, base, eco, options
layer_expect = $(compare_gds) --base $(4) --eco $(5) --top rgn_path $(6) --csv $(LAYER_CASES)/$(1).csv \
  > $(LAYER_CASES)/$(1).txt 2>&1; code=$$?; \
  if [ $$code != $(2) ]; then echo "FAIL $(1): exit status $$code, not $(2) ($(LAYER_CASES)/$(1).txt)"; status=1; \
  elif ! grep -q '$(3)' $(LAYER_CASES)/$(1).txt; then echo "FAIL $(1): no line with '$(3)'"; status=1; \
  else echo "ok   $(1): $$(grep -m1 '$(3)' $(LAYER_CASES)/$(1).txt)"; fi;

# the layers with a difference in a case's table must be exactly those given
layer_only = changed="$$(awk -F, 'NR > 1 && $$2 != "total" && $$5 + $$6 > 0 {print $$2}' $(LAYER_CASES)/$(1).csv 2> /dev/null | xargs)"; \
  if [ ! -f $(LAYER_CASES)/$(1).csv ]; then echo "FAIL $(1): no table"; status=1; \
  elif [ "$$changed" = "$(2)" ]; then echo "ok   $(1): $(3)"; \
  else echo "FAIL $(1): differences on '$$changed', where the case wants $(3)"; status=1; fi;

# the metal-only check on the release's partition: it passes on the layout itself and on
# an added Metal2 rectangle, and fails on a moved cell; every run fails on a missing or
# unreadable file, a missing top cell, and a layer outside the groups or without a name
layer-compare-fails:
	@rm -rf $(LAYER_CASES) && mkdir -p $(LAYER_CASES)
	@$(call layer_case,move,moved.gds) && $(call layer_case,Metal2.drawing,metal2.gds) && \
	  $(call layer_case,Passiv.drawing,passiv.gds) && $(call layer_case,235/0,unnamed.gds) && echo "not a layout" > $(LAYER_CASES)/text.gds
	@status=0; base=$(LAYER_BASE_rgn_path); \
	$(call layer_expect,itself,0,metal-only PASS,$$base,$$base,--metal-only) \
	$(call layer_only,itself,,no difference on any layer) \
	$(call layer_expect,moved,1,metal-only FAIL: front-end differences on Activ.drawing,$$base,$(LAYER_CASES)/moved.gds,--metal-only) \
	sed -n '/^metal-only FAIL/,$$ {/^  /p}' $(LAYER_CASES)/moved.txt; \
	$(call layer_expect,moved_report,0,^front-end differences on Activ.drawing,$$base,$(LAYER_CASES)/moved.gds,) \
	$(call layer_expect,metal2,0,metal-only PASS,$$base,$(LAYER_CASES)/metal2.gds,--metal-only) \
	$(call layer_only,metal2,Metal2.drawing,differences on Metal2.drawing alone) \
	$(call layer_expect,missing,2,no file,$$base,$(LAYER_CASES)/missing.gds,--metal-only) \
	$(call layer_expect,unreadable,2,cannot read,$$base,$(LAYER_CASES)/text.gds,) \
	$(call layer_expect,top_cell,2,no cell rgn_nothing,$$base,$$base,--top rgn_nothing) \
	$(call layer_expect,unclassified,2,layers not classified: Passiv.drawing,$$base,$(LAYER_CASES)/passiv.gds,) \
	$(call layer_expect,unnamed,2,layers without a name in .*: 235/0,$$base,$(LAYER_CASES)/unnamed.gds,) \
	if [ $$status = 0 ]; then echo "layer-compare-fails PASS"; else echo "layer-compare-fails FAIL"; fi; exit $$status

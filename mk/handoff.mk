# the views that the chip takes, gathered in one folder; the parasitics at the slow and
# fast corners come from the sign-off runs, so make signoff goes first
HANDOFF := $(BUILD)/handoff
handoff: final views $(TOP_VIEWS) signoff-spef scan-check
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(foreach l,$(LEVELS), \
	  cp $(BUILD)/$(l)/final/$(l).gds $(BUILD)/$(l)/final/$(l).v $(BUILD)/$(l)/final/$(l).def \
	    $(BUILD)/$(l)/final/$(l)_slow.spef $(BUILD)/$(l)/final/$(l)_fast.spef $(BUILD)/$(l)/views/$(l).lef \
	    $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(l)/views/$(l)_$(c).lib) $(HANDOFF)/ && \
	  python3 scripts/pin_order.py $(BUILD)/$(l)/final/$(l).def $(HANDOFF)/$(l)_pins.csv && \
	  grep -E '^$(l): (chain|balance)' $(BUILD)/scan/$(l)/check.log > $(HANDOFF)/$(l)_scan.txt && ) true
	cp sdc/*.sdc $(HANDOFF)/
	ls $(HANDOFF)
.PHONY: handoff

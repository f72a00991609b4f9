CAPTURE := $(BUILD)/capture
CAPTURE_CORNERS ?= slow fast

.PHONY: capture-timing capture-timing-1.2

# both levels flat in capture at both corners, failing on any negative slack, with every
# path between the core and the fabric trees
capture-timing:
	@mkdir -p $(CAPTURE); status=0; \
	$(MAKE) --no-print-directory flat-timing FLAT=$(CAPTURE) FLAT_MODES=capture FLAT_CORNERS="$(CAPTURE_CORNERS)" \
	  FLAT_CHECKS="timing clocks crossings" || status=1; \
	rows=$(CAPTURE)/crossings.txt; : > $$rows.new; first=1; \
	for corner in $(CAPTURE_CORNERS); do \
	  file=$(CAPTURE)/flat/capture_$$corner/crossings.txt; \
	  if [ ! -s $$file ]; then echo "capture $$corner no result, see its log" >> $$rows.new; status=1; continue; fi; \
	  if [ $$first = 1 ]; then head -1 $$file >> $$rows.new; first=0; fi; \
	  tail -n +2 $$file >> $$rows.new; \
	done; \
	mv $$rows.new $$rows; \
	awk 'NR > 1 && $$6 != "-" { key = $$2 " " $$3; n[key]++; if (!(key in worst) || $$6 < worst[key]) worst[key] = $$6; \
	  if ($$6 < 0) failing[key]++ } \
	  END { for (key in n) printf "crossings %s: %d endpoints, worst hold %.3f, %d failing\n", key, n[key], worst[key], failing[key] }' \
	  $$rows | sort; \
	exit $$status

ifndef LAYOUTS_GIVEN
capture-timing-1.2: release-1.2
	$(MAKE) --no-print-directory $(R12_GIVEN) capture-timing
endif

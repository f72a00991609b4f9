CAPTURE := $(BUILD)/capture
CAPTURE_CORNERS ?= slow fast

.PHONY: capture-timing capture-timing-1.2 capture-timing-fails capture-unbalanced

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

# A top whose trees are built under func, not under shift, so that in test mode the fabric
# tree reaches its registers well before the core tree, with the capture step sourced after
# the tree and after routing as the flow takes it. Its crossings then rest on their capture
# repair, and capture-timing-fails can take one out, where a layout with balanced trees
# leaves every crossing meeting hold without it.
CAPTURE_UNBALANCED := $(CAPTURE)/unbalanced
CAPTURE_TREE_SDC ?= $(SDC_rgn_top)
capture_stage = LEVEL=rgn_top BUILD=$(CAPTURE_UNBALANCED) SDC=$(SDC_rgn_top) CORNERS="$(TREE_CORNERS)"

ifndef LAYOUTS_GIVEN
capture-unbalanced: $(CAPTURE_UNBALANCED)/rgn_top/final/rgn_top.def

$(CAPTURE_UNBALANCED)/rgn_top/final/rgn_top.def: $(BUILD)/rgn_top/eco/rgn_top.def $(PARTITION_VIEWS) \
  $(BUILD)/rgn_path/final/rgn_path.def $(SDC_FILES_rgn_top) $(CAPTURE_TREE_SDC) sdc/rgn_top_capture.sdc \
  flow/common/capture_hold.tcl \
  $(FLOW_COMMON) flow/common/tree.tcl flow/common/cts.tcl flow/common/route.tcl flow/common/extract.tcl \
  flow/common/post.tcl flow/common/finish.tcl flow/common/final_timing.tcl flow/common/report.tcl flow/common/rc.tcl \
  flow/rgn_top/setup.tcl flow/rgn_top/clock.tcl
	rm -rf $(CAPTURE_UNBALANCED)
	mkdir -p $(CAPTURE_UNBALANCED)/flow $(CAPTURE_UNBALANCED)/rgn_path \
	  $(foreach s,cts route post final,$(CAPTURE_UNBALANCED)/rgn_top/$(s))
	ln -s $(abspath $(BUILD))/rgn_top/eco $(CAPTURE_UNBALANCED)/rgn_top/eco
	ln -s $(abspath $(BUILD))/rgn_path/views $(CAPTURE_UNBALANCED)/rgn_path/views
	ln -s $(abspath $(BUILD))/rgn_path/final $(CAPTURE_UNBALANCED)/rgn_path/final
	grep -q capture_hold.tcl flow/common/cts.tcl && cp flow/common/cts.tcl $(CAPTURE_UNBALANCED)/flow/cts.tcl \
	  || sed '/^# electrical limits, setup, then hold/i source flow/common/capture_hold.tcl' flow/common/cts.tcl \
	  > $(CAPTURE_UNBALANCED)/flow/cts.tcl
	grep -q capture_hold.tcl flow/common/post.tcl && cp flow/common/post.tcl $(CAPTURE_UNBALANCED)/flow/post.tcl \
	  || sed '/^# electrical limits and hold on the extracted wires/i source flow/common/capture_hold.tcl' \
	  flow/common/post.tcl > $(CAPTURE_UNBALANCED)/flow/post.tcl
	LEVEL=rgn_top BUILD=$(CAPTURE_UNBALANCED) TREE_SDC=$(CAPTURE_TREE_SDC) $(call layout,flow/common/tree.tcl) \
	  > $(CAPTURE_UNBALANCED)/rgn_top/cts/tree.log 2>&1
	$(capture_stage) $(call layout,$(CAPTURE_UNBALANCED)/flow/cts.tcl) > $(CAPTURE_UNBALANCED)/rgn_top/cts/cts.log 2>&1
	$(capture_stage) $(call layout,flow/common/route.tcl) > $(CAPTURE_UNBALANCED)/rgn_top/route/route.log 2>&1
	LEVEL=rgn_top BUILD=$(CAPTURE_UNBALANCED) STAGE=route OUT=$(CAPTURE_UNBALANCED)/rgn_top/post \
	  $(call extract,flow/common/extract.tcl) > $(CAPTURE_UNBALANCED)/rgn_top/post/extract.log 2>&1
	$(capture_stage) $(call layout,$(CAPTURE_UNBALANCED)/flow/post.tcl) > $(CAPTURE_UNBALANCED)/rgn_top/post/post.log 2>&1
	$(capture_stage) $(call layout,flow/common/finish.tcl) > $(CAPTURE_UNBALANCED)/rgn_top/final/finish.log 2>&1
	LEVEL=rgn_top BUILD=$(CAPTURE_UNBALANCED) STAGE=final OUT=$(CAPTURE_UNBALANCED)/rgn_top/final \
	  $(call extract,flow/common/extract.tcl) > $(CAPTURE_UNBALANCED)/rgn_top/final/extract.log 2>&1
	$(capture_stage) $(call layout,flow/common/final_timing.tcl) > $(CAPTURE_UNBALANCED)/rgn_top/final/timing.log 2>&1
	@grep -h 'capture hold at' $(CAPTURE_UNBALANCED)/rgn_top/cts/cts.log $(CAPTURE_UNBALANCED)/rgn_top/post/post.log
endif

# the repair of the crossing that leans on it most is taken out of a copy of the routed top,
# which is routed and extracted again; capture must then fail on that crossing's endpoint
CAPTURE_REPAIRED ?= $(CAPTURE_UNBALANCED)
CAPTURE_BAD := $(CAPTURE)/bad/crossing_repair

capture-timing-fails: $(if $(filter $(CAPTURE_UNBALANCED),$(CAPTURE_REPAIRED)),$(CAPTURE_UNBALANCED)/rgn_top/final/rgn_top.def)
	@status=0; rm -rf $(CAPTURE_BAD); mkdir -p $(CAPTURE_BAD)/rgn_top/final $(CAPTURE_BAD)/rgn_path; \
	ln -s $(abspath $(CAPTURE_REPAIRED))/rgn_path/final $(CAPTURE_BAD)/rgn_path/final; \
	ln -s $(abspath $(CAPTURE_REPAIRED))/rgn_path/views $(CAPTURE_BAD)/rgn_path/views; \
	LEVEL=rgn_top BUILD=$(CAPTURE_REPAIRED) CORNER=fast OUT=$(CAPTURE_BAD)/rgn_top/final \
	  $(call layout,scripts/capture_unrepair.tcl) > $(CAPTURE_BAD)/unrepair.log 2>&1 \
	  || { echo "FAIL crossing_repair: no repair was taken out, see $(CAPTURE_BAD)/unrepair.log"; \
	    grep -h -o 'capture unrepair: .*' $(CAPTURE_BAD)/unrepair.log; exit 1; }; \
	LEVEL=rgn_top BUILD=$(CAPTURE_BAD) STAGE=final OUT=$(CAPTURE_BAD)/rgn_top/final \
	  $(call extract,flow/common/extract.tcl) > $(CAPTURE_BAD)/extract.log 2>&1 \
	  || { echo "FAIL crossing_repair: extraction failed, see $(CAPTURE_BAD)/extract.log"; exit 1; }; \
	endpoint=$$(sed -n 's/^endpoint //p' $(CAPTURE_BAD)/rgn_top/final/removed.txt); \
	if $(MAKE) --no-print-directory capture-timing BUILD=$(CAPTURE_BAD) LAYOUTS_GIVEN=1 CAPTURE_CORNERS=fast \
	  > $(CAPTURE_BAD)/make.log 2>&1; then \
	  echo "FAIL crossing_repair: the run passed"; status=1; \
	elif ! grep -q "misses a slack" $(CAPTURE_BAD)/capture/flat/capture_fast.log; then \
	  echo "FAIL crossing_repair: the run failed without the message 'misses a slack'"; status=1; \
	elif ! awk -v end="$$endpoint" '$$4 == end && $$6 < 0 { found = 1 } END { exit !found }' \
	  $(CAPTURE_BAD)/capture/crossings.txt; then \
	  echo "FAIL crossing_repair: $$endpoint does not miss hold"; status=1; \
	else \
	  echo "ok   crossing_repair: $$(grep -h -m1 -o 'flat timing: .*' $(CAPTURE_BAD)/capture/flat/capture_fast.log)"; \
	  awk -v end="$$endpoint" 'NR == 1 || $$4 == end' $(CAPTURE_BAD)/capture/crossings.txt; \
	  cat $(CAPTURE_BAD)/rgn_top/final/removed.txt; \
	fi; \
	exit $$status

# the paths behind one port's arcs in a level's timing model, in each release's routed layout
TRACE := $(BUILD)/trace
TRACE_LEVEL ?= rgn_top
TRACE_PORT ?= ahb_haddr[4]
TRACE_CORNER ?= slow
TRACE_RELEASES ?= release_1_0:$(BUILD) release_1_1:$(BUILD)/release_1_1

# one session: build tree, port, output folder, with the log beside the folder
trace_session = BUILD=$(1) LEVEL=$(TRACE_LEVEL) CORNER=$(TRACE_CORNER) SDC=sdc/$(TRACE_LEVEL)_func.sdc \
  PORT='$(2)' OUT=$(3) $(call layout_check,scripts/trace_arc.tcl) > $(3).log 2>&1

.PHONY: trace-arc trace-arc-fails

trace-arc:
	@status=0; out=$(TRACE)/$(TRACE_LEVEL); mkdir -p $$out; \
	report=$$(echo '$(TRACE_PORT)' | sed 's/\[/_/g; s/\]//g')_$(TRACE_CORNER); \
	for release in $(TRACE_RELEASES); do name=$${release%%:*}; tree=$${release#*:}; \
	  if $(call trace_session,$$tree,$(TRACE_PORT),$$out/$$name); then \
	    echo "$$name: $(TRACE_PORT) at $(TRACE_CORNER), late slack $$(awk '/slack/ {print $$1; exit}' $$out/$$name/$${report}_max.rpt) ns, early slack $$(awk '/slack/ {print $$1; exit}' $$out/$$name/$${report}_min.rpt) ns, reports in $$out/$$name"; \
	  else echo "FAIL $$name: $$(grep -h -o 'trace arc: .*' $$out/$$name.log | tail -1) ($$out/$$name.log)"; status=1; fi; \
	done; exit $$status

# a port that the level lacks, and one that case analysis holds constant, must stop the session
trace_expect = if $(call trace_session,$(lastword $(subst :, ,$(lastword $(TRACE_RELEASES)))),$(2),$(TRACE)/bad/$(1)); then \
	  echo "FAIL $(1): the session passed"; status=1; \
	elif grep -qF '$(3)' $(TRACE)/bad/$(1).log; then echo "ok   $(1): $(3)"; \
	else echo "FAIL $(1): no message '$(3)'"; status=1; fi;

trace-arc-fails:
	@status=0; mkdir -p $(TRACE)/bad; \
	$(call trace_expect,missing_port,ahb_haddr[99],no port ahb_haddr[99]) \
	$(call trace_expect,constant_port,test_mode,no max path -from test_mode) \
	exit $$status

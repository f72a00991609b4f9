# generic gates of one release's RTL for the comparison of two releases:
# top, black boxes, netlist (ending in .gates.v), sources
rtl_lowering = LIB_FILES="$(SLOW_LIBS)" BLACKBOXES="$(2)" THREADS=$(EQUIVALENCE_RTL_THREADS) \
  $(SYNTHESIS) tools/equivalence/lower.tcl $(1) $(3) $(4)

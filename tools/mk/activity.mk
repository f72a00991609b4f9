# gate-level run that writes the activity of its design from a start time on and stops at an end time,
# as SAIF: file list, testbench top, SAIF file, scope, start and end in ns, plusargs; the ticks are ps
activity_simulation = $(SIMULATOR) sim -nospecify --threads 2 --seed 1 -f $(1) --top $(2) \
  --activity $(3) --activity-scope $(4) --activity-from $$(( $(5) * 1000 )) -timeout $$(( $(6) * 1000 )) $(7)

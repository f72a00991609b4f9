# gate-level simulation with the kit's cell models and no timing
gate_simulation = $(SIMULATOR) sim -nospecify --threads 4 --seed 1 -f $(1) --top $(2)

# equivalence reference of one level: top, black boxes, reference file, sources
equivalence_reference = $(SYNTHESIS) ref --top $(1) $(foreach l,$(SLOW_LIBS),--lib $(l)) \
  $(foreach b,$(2),--blackbox $(b)) --remove-port scan_out --ignore-assertions \
  --findings $(3).findings -o $(3) $(4)

# the check refuses a path through a link, so it runs in the job folder's real path;
# exit 0 is equivalent, 1 different, 2 undecided, 3 to 5 a refused input or a crash
equivalence_check = cd $$(readlink -f $(1)) && $(EQUIVALENCE) --config job.yaml

# the verdict line of a check's log
equivalence_verdict = grep -h 'Verdict' $(1)/run.log | sed 's/^.*Verdict/   | Verdict/' | cut -c1-400

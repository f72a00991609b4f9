# job file of one comparison of release 2.1's partition with release 2.0's: kind (free or held), folder
equivalence_2_1_job = sed -e "s|@LIBERTY@|$(GATE_LIBERTY)|" -e "s|@BUDGET@|$(EQUIVALENCE_2_1_BUDGET)|" \
  -e "s|@THREADS@|$(EQUIVALENCE_2_1_THREADS)|" tools/equivalence/rgn_path_2_1_$(1).yaml > $(2)/job.yaml

# the points that a check found different, and whether a name is among them: folder, name
equivalence_differences = grep -h 'points that differ' $(1)/run.log | cut -c1-400
equivalence_names = grep 'points that differ' $(1)/run.log | grep -q -F '$(2)'

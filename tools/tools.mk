# synthesis, place and route, simulation and equivalence
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesis of one level: top, netlist, constraints, stages folder, sources
synthesize = LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" BLACKBOXES="$(BLACKBOXES_$(1))" THREADS=$(THREADS) \
  $(SYNTHESIS) --run-record $(dir $(2))run.json tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# one layout session on a stage script; the log goes beside its results
layout = $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1)

# extraction for the repairs on routed wires and the final timing runs in OpenROAD's own
# extractor, whose parasitics equal sign-off's; the layout tool's extractor read about 6%
# more capacitance per net on the same DEF
EXTRACTOR := openroad
extract = $(EXTRACTOR) -threads $(THREADS) -no_splash -exit $(1)

# a layout session that only reads and reports
layout_check = $(LAYOUT) -threads 1 -no_splash -exit $(1)

# every testbench run of a design description in the four-state simulator
four_state_bench = python3 tools/bench_runs.py $(1) $(2) "$(SIMULATOR) sim -nospecify"

# command lines of the layout checks, one file each
include $(sort $(wildcard tools/mk/*.mk))

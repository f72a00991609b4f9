# one simulation thread a run, so that several mutants' benches run side by side
four_state_serial := $(SIMULATOR) sim -nospecify --threads 1 --build-threads 1

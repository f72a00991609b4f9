# one four-state run of a file list on two threads: file list, top, plusargs
four_state_run = $(SIMULATOR) sim -nospecify --threads 2 --seed 1 -f $(1) --top $(2) $(3)

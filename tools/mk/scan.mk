# scan shift testbench of one level: output folder, chain include folder, models and sources
scan_simulate = python3 tools/scan_sim.py --simulator "$(SIMULATOR) sim -nospecify --threads 4" --out $(1) --include $(2) $(3)

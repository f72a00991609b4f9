# scan chain check and shift simulation of both levels, on the placed or final netlists
SCAN_STAGE ?= final
SCAN := $(BUILD)/scan
SCAN_PATH_NETLIST = $(BUILD)/rgn_path/$(SCAN_STAGE)/rgn_path.v
SCAN_TOP_NETLIST = $(BUILD)/rgn_top/$(SCAN_STAGE)/rgn_top.v
SCAN_PATH_MODELS := --library tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
SCAN_TOP_MODELS := $(SCAN_PATH_MODELS) --library tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
SCAN_CHECK_PATH = python3 scripts/check_scan.py $(1) --top rgn_path --chains 3
SCAN_CHECK_TOP = python3 scripts/check_scan.py $(1) --top rgn_top --chains 16 \
  --partition rgn_path=$(2) --partition-chains rgn_path=3

.PHONY: scan-check scan-sim scan-chains

# chain lengths for the testbench; a failing check still writes them
scan-chains:
	@mkdir -p $(SCAN)/rgn_path $(SCAN)/rgn_top
	@rm -f $(SCAN)/rgn_path/scan_chains.svh $(SCAN)/rgn_top/scan_chains.svh
	@$(call SCAN_CHECK_PATH,$(SCAN_PATH_NETLIST)) --header $(SCAN)/rgn_path/scan_chains.svh \
	  > $(SCAN)/rgn_path/check.log; test -s $(SCAN)/rgn_path/scan_chains.svh
	@$(call SCAN_CHECK_TOP,$(SCAN_TOP_NETLIST),$(SCAN_PATH_NETLIST)) --header $(SCAN)/rgn_top/scan_chains.svh \
	  > $(SCAN)/rgn_top/check.log; test -s $(SCAN)/rgn_top/scan_chains.svh

# each level's chains, then a partition netlist cut after its 1500th scan flop, which must fail
scan-check:
	@mkdir -p $(SCAN)/rgn_path $(SCAN)/rgn_top $(SCAN)/cut
	@start=$$(date +%s.%N); status=0; \
	$(call SCAN_CHECK_PATH,$(SCAN_PATH_NETLIST)) --header $(SCAN)/rgn_path/scan_chains.svh \
	  > $(SCAN)/rgn_path/check.log || status=1; \
	$(call SCAN_CHECK_TOP,$(SCAN_TOP_NETLIST),$(SCAN_PATH_NETLIST)) --header $(SCAN)/rgn_top/scan_chains.svh \
	  > $(SCAN)/rgn_top/check.log || status=1; \
	grep -hv 'is on no chain' $(SCAN)/rgn_path/check.log $(SCAN)/rgn_top/check.log | grep -v '^PASS$$\|^FAIL$$'; \
	perl -pe 's/\.SCD\([^)]*\)/.SCD(1\x27b0)/ if /\.SCD\(/ && ++$$n == 1500' $(SCAN_PATH_NETLIST) > $(SCAN)/cut/rgn_path.v; \
	if $(call SCAN_CHECK_PATH,$(SCAN)/cut/rgn_path.v) > $(SCAN)/cut/check.log \
	  || ! grep -q '^FAIL rgn_path: chain [0-9]* stops at net' $(SCAN)/cut/check.log; then \
	  echo "FAIL the check passed a cut chain ($(SCAN)/cut/check.log)"; status=1; \
	else echo "cut chain found: $$(grep -m1 'stops at net' $(SCAN)/cut/check.log)"; fi; \
	python3 -m pytest -q -p no:cacheprovider scripts/tests/test_check_scan.py > $(SCAN)/pytest.log 2>&1 || status=1; \
	tail -1 $(SCAN)/pytest.log; \
	echo "scan-check $(SCAN_STAGE): $$(echo "$$(date +%s.%N) - $$start" | bc) s" | tee -a $(SCAN)/times.txt; \
	if [ $$status = 0 ]; then echo "scan-check PASS"; else echo "scan-check FAIL"; fi; exit $$status

# shift through every chain of each level, then two partition runs that must fail: every length
# one too long, and u_ctx_est_curr with its BIST_EN pins on the scan flop that drove them before
# test mode held the macros idle
scan-sim: scan-chains
	@start=$$(date +%s.%N); status=0; \
	echo "partition ($(SCAN_PATH_NETLIST))"; \
	$(call scan_simulate,$(SCAN)/rgn_path/sim,$(SCAN)/rgn_path,$(SCAN_PATH_MODELS) \
	  $(SCAN_PATH_NETLIST) tb/scan/scan_path_dut.sv tb/scan/scan_tb.sv) || status=1; \
	echo "top with the partition linked in ($(SCAN_TOP_NETLIST))"; \
	$(call scan_simulate,$(SCAN)/rgn_top/sim,$(SCAN)/rgn_top,$(SCAN_TOP_MODELS) \
	  $(SCAN_PATH_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/scan_top_dut.sv tb/scan/scan_tb.sv) || status=1; \
	if $(call scan_simulate,$(SCAN)/rgn_path/sim_long,$(SCAN)/rgn_path,$(SCAN_PATH_MODELS) --plusarg length_offset=1 \
	  $(SCAN_PATH_NETLIST) tb/scan/scan_path_dut.sv tb/scan/scan_tb.sv) > $(SCAN)/rgn_path/sim_long.txt; then \
	  echo "FAIL the testbench passed lengths one too long ($(SCAN)/rgn_path/sim_long.txt)"; status=1; \
	else echo "lengths one too long found: $$(grep -m1 'expected after' $(SCAN)/rgn_path/sim_long.txt)"; fi; \
	mkdir -p $(SCAN)/ungated; \
	if ! python3 scripts/scan_ungated.py $(SCAN_PATH_NETLIST) $(SCAN)/ungated/rgn_path.v u_ctx_est_curr \
	  > $(SCAN)/ungated/doctor.txt 2>&1; then \
	  echo "FAIL u_ctx_est_curr's BIST_EN could not be tied to a scan flop: $$(cat $(SCAN)/ungated/doctor.txt)"; status=1; \
	elif $(call scan_simulate,$(SCAN)/ungated/sim,$(SCAN)/rgn_path,$(SCAN_PATH_MODELS) \
	  $(SCAN)/ungated/rgn_path.v tb/scan/scan_path_dut.sv tb/scan/scan_tb.sv) > $(SCAN)/ungated/sim.txt \
	  || ! grep -q '^model: .*u_ctx_est_curr/u_macro' $(SCAN)/ungated/sim.txt; then \
	  echo "FAIL the testbench passed a macro whose BIST_EN follows a scan flop ($(SCAN)/ungated/sim.txt)"; status=1; \
	else echo "ungated macro found: $$(grep 'SRAM model messages' $(SCAN)/ungated/sim.txt), such as"; \
	  grep -m1 '^model: ' $(SCAN)/ungated/sim.txt; fi; \
	echo "scan-sim $(SCAN_STAGE): $$(echo "$$(date +%s.%N) - $$start" | bc) s" | tee -a $(SCAN)/times.txt; \
	if [ $$status = 0 ]; then echo "scan-sim PASS"; else echo "scan-sim FAIL"; fi; exit $$status

SCAN_PATH_DEF = $(BUILD)/rgn_path/$(SCAN_STAGE)/rgn_path.def
SCAN_TOP_DEF = $(BUILD)/rgn_top/$(SCAN_STAGE)/rgn_top.def
SCAN_PATH_LEF = $(BUILD)/rgn_path/views/rgn_path.lef
SCAN_DESCRIBE_PATH = python3 scripts/scan_description.py $(1) --top rgn_path --chains 3 --out $(2)
SCAN_DESCRIBE_TOP = python3 scripts/scan_description.py $(1) --top rgn_top --chains 16 \
  --partition rgn_path=$(2) --partition-chains rgn_path=3 --out $(3)

# the layout tool reads a routed def with the chains added: def, lefs, log
scan_read_back = SCAN_DEF=$(1) SCAN_LEFS="$(2)" $(call layout_check,tb/scan/read_scan_def.tcl) > $(3) 2>&1

.PHONY: scan-description

# the hand-off's scan description of both levels, each read back by the layout tool inside its
# routed def; then a partition cut after its 1500th scan flop, whose description must fail, and a
# description with one scan pin misnamed, which the read-back must refuse
scan-description:
	@status=0; check=$(SCAN)/description_check; rm -rf $(SCAN)/description $$check; \
	mkdir -p $(SCAN)/description $$check; \
	$(call SCAN_DESCRIBE_PATH,$(SCAN_PATH_NETLIST),$(SCAN)/description) \
	  --def $(SCAN_PATH_DEF) --readback $$check/rgn_path.def || status=1; \
	$(call SCAN_DESCRIBE_TOP,$(SCAN_TOP_NETLIST),$(SCAN_PATH_NETLIST),$(SCAN)/description) \
	  --def $(SCAN_TOP_DEF) --readback $$check/rgn_top.def || status=1; \
	if $(call scan_read_back,$$check/rgn_path.def,$(TECH_LEF) $(CELL_LEF) $(LEFS_rgn_path),$$check/rgn_path.log) \
	  && grep -qx 'scan chains read back: 3' $$check/rgn_path.log; then echo "rgn_path: 3 chains read back"; \
	else echo "FAIL rgn_path: the chains were not read back ($$check/rgn_path.log)"; status=1; fi; \
	if $(call scan_read_back,$$check/rgn_top.def,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SCAN_PATH_LEF),$$check/rgn_top.log) \
	  && grep -qx 'scan chains read back: 16' $$check/rgn_top.log; then echo "rgn_top: 16 chains read back"; \
	else echo "FAIL rgn_top: the chains were not read back ($$check/rgn_top.log)"; status=1; fi; \
	perl -pe 's/\.SCD\([^)]*\)/.SCD(1\x27b0)/ if /\.SCD\(/ && ++$$n == 1500' $(SCAN_PATH_NETLIST) > $$check/cut.v; \
	if $(call SCAN_DESCRIBE_PATH,$$check/cut.v,$$check/cut) > $$check/cut.log \
	  || ! grep -q '^FAIL rgn_path: chain [0-9]* stops at net' $$check/cut.log || [ -e $$check/cut/rgn_path_scan.def ]; then \
	  echo "FAIL a cut chain was described ($$check/cut.log)"; status=1; \
	else echo "cut chain refused: $$(grep -m1 'stops at net' $$check/cut.log)"; fi; \
	perl -pe 's/\( IN SCD \)/( IN SCX )/ if /^ +\S+ \( IN SCD \)/ && !$$n++' $$check/rgn_path.def > $$check/misnamed.def; \
	if $(call scan_read_back,$$check/misnamed.def,$(TECH_LEF) $(CELL_LEF) $(LEFS_rgn_path),$$check/misnamed.log) \
	  || grep -q 'scan chains read back' $$check/misnamed.log; then \
	  echo "FAIL the layout tool read a misnamed scan pin ($$check/misnamed.log)"; status=1; \
	else echo "misnamed scan pin refused by the read-back"; fi; \
	if [ $$status = 0 ]; then echo "scan-description PASS"; else echo "scan-description FAIL"; fi; exit $$status

GATE := $(BUILD)/gate
GATE_STAGE ?= final
GATE_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog
GATE_MODELS := tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  tb/gate/rgn_gate_sram_1p.sv tb/gate/rgn_gate_sram_2p.sv
GATE_TOP_RTL := $(foreach f,$(RTL_rgn_top),$(if $(findstring /rgn_path,$(f)),,$(f)))
EQUIVALENCE_BUDGET ?= 240
GATE_BENCH ?= $(R10_SRC)/tb/rgn_tb.sv
# cells that the comparison leaves out of the routed netlists, such as spare cells
EQUIVALENCE_DROP ?=

gate_empty :=
gate_comma := ,
GATE_LIBERTY := $(subst $(gate_empty) ,$(gate_comma) ,$(foreach l,$(SLOW_LIBS),'$(l)'))

# the fault run as the testbench's description lists it
GATE_FAULT_RUN := $(shell python3 -c "import json; print(' '.join(p for p in json.load(open('design.json'))['bench']['plusargs'] if p.startswith('+test=bist_fault ')))")

.PHONY: gate equivalence equivalence-bad gate-bist gate-bist-bad gate-reset gate-reset-bad

gate: equivalence equivalence-bad gate-bist gate-bist-bad gate-reset gate-reset-bad

# simulation copies of the netlists, each macro one level down under its RTL name
define gate_netlist
$(GATE)/net/$(1).v: $(BUILD)/$(1)/$(GATE_STAGE)/$(1).v FORCE
	@mkdir -p $$(@D)
	sed -E 's#^( *)RM_IHPSG13_(1P|2P)_256x32_c2_bm_bist \\([A-Za-z0-9_]+)/u_macro #\1rgn_gate_sram_\L\2\E \3 #' $$< > $$@
endef
$(foreach l,$(LEVELS),$(eval $(call gate_netlist,$(l))))

# known-bad copies: the BIST compare enable inverted, and bist_done without its reset
$(GATE)/net/rgn_path_bad_compare.v: $(GATE)/net/rgn_path.v
	python3 tb/gate/break_netlist.py $< $@ 'u_bist/compare2$$_DFF_PN0_' D invert

$(GATE)/net/rgn_path_bad_reset.v: $(GATE)/net/rgn_path.v
	python3 tb/gate/break_netlist.py $< $@ 'u_bist/bist_done$$_DFFE_PN0P_' RESET_B 1

# file list: list, design and testbench files
gate_files = printf '%s\n' '-timescale 1ns/1ps' '-v $(GATE_CELL_MODELS)/sg13g2_udp.v' \
  '-v $(GATE_CELL_MODELS)/sg13g2_stdcell.v' $(2) $(GATE_MODELS) > $(1)

# one run: log, pass or the pattern of an expected failure, file list, testbench top, plusargs
gate_run = python3 tb/gate/gate_run.py $(1) $(2) -- $(call gate_simulation,$(3),$(4)) $(5)

# BIST on the routed netlists: the partition's in the top RTL, then the whole top
gate-bist: $(GATE)/net/rgn_path.v $(GATE)/net/rgn_top.v
	@mkdir -p $(GATE)/bist
	@$(call gate_files,$(GATE)/bist/partition.f,$(GATE_TOP_RTL) $(GATE)/net/rgn_path.v $(GATE_BENCH))
	@$(call gate_files,$(GATE)/bist/top.f,$(GATE)/net/rgn_top.v $(GATE)/net/rgn_path.v $(GATE_BENCH))
	@status=0; \
	  $(call gate_run,$(GATE)/bist/partition_bist.log,pass,$(GATE)/bist/partition.f,rgn_tb,+test=bist) || status=1; \
	  $(call gate_run,$(GATE)/bist/partition_bist_fault.log,pass,$(GATE)/bist/partition.f,rgn_tb,$(GATE_FAULT_RUN)) || status=1; \
	  $(call gate_run,$(GATE)/bist/top_bist.log,pass,$(GATE)/bist/top.f,rgn_tb,+test=bist) || status=1; \
	  $(call gate_run,$(GATE)/bist/top_bist_fault.log,pass,$(GATE)/bist/top.f,rgn_tb,$(GATE_FAULT_RUN)) || status=1; \
	  exit $$status

# the BIST must report the broken compare as failing macros
gate-bist-bad: $(GATE)/net/rgn_path_bad_compare.v
	@mkdir -p $(GATE)/bist
	@$(call gate_files,$(GATE)/bist/partition_bad.f,$(GATE_TOP_RTL) $< $(GATE_BENCH))
	@$(call gate_run,$(GATE)/bist/partition_bad_compare.log,'BIST_FAIL reads [0-9a-f]+ after a run$(gate_comma) expected 000000',$(GATE)/bist/partition_bad.f,rgn_tb,+test=bist)

# control outputs known after every reset, on the whole top
gate-reset: $(GATE)/net/rgn_top.v $(GATE)/net/rgn_path.v
	@mkdir -p $(GATE)/reset
	@$(call gate_files,$(GATE)/reset/top.f,$(GATE)/net/rgn_top.v $(GATE)/net/rgn_path.v tb/gate/rgn_gate_reset_tb.sv)
	@$(call gate_run,$(GATE)/reset/top.log,pass,$(GATE)/reset/top.f,rgn_gate_reset_tb,)

gate-reset-bad: $(GATE)/net/rgn_top.v $(GATE)/net/rgn_path_bad_reset.v
	@mkdir -p $(GATE)/reset
	@$(call gate_files,$(GATE)/reset/top_bad.f,$(GATE)/net/rgn_top.v $(GATE)/net/rgn_path_bad_reset.v tb/gate/rgn_gate_reset_tb.sv)
	@$(call gate_run,$(GATE)/reset/top_bad_reset.log,'partition run_ready [01]+ bist_done [01]*x',$(GATE)/reset/top_bad.f,rgn_gate_reset_tb,)

# Equivalence goes in two steps, because the routed netlist against the RTL leaves the
# partition's interpolation products undecided after ten minutes. The RTL is proved equal to
# the synthesized netlist with synthesis's stages as hints, and that netlist to the routed one.

# job folder: level, step (rtl or layout), folder, candidate netlist
define equivalence_job
	@rm -rf $(3) && mkdir -p $(3)/in
	@$(call equivalence_reference,$(1),$(BLACKBOXES_$(1)),$(3)/in/ref.v,$(RTL_$(1))) > $(3)/reference.log 2>&1
	@cp $(3)/in/ref.v.boxes $(3)/in/boxes.v
	@$(if $(filter rtl,$(2)),cp -r $(BUILD)/$(1)/synth/stages $(3)/in/stages)
	@$(if $(filter layout,$(2)),python3 tb/gate/drop_output.py $(BUILD)/$(1)/synth/$(1).v $(3)/in/golden.v $(1) scan_out)
	@python3 tb/gate/drop_output.py $(4) $(3)/in/net.v $(1) scan_out
	@$(if $(and $(EQUIVALENCE_DROP),$(filter layout,$(2))),python3 tb/gate/drop_instances.py $(3)/in/net.v \
	  $(3)/in/net.v '$(EQUIVALENCE_DROP)' > $(3)/drop.log)
	@sed -e "s#@LIBERTY@#$(GATE_LIBERTY)#" -e "s#@BUDGET@#$(EQUIVALENCE_BUDGET)#" \
	  tools/equivalence/$(1)_$(2).yaml > $(3)/job.yaml
endef

# run a job folder: level, expected exit code, folder
define equivalence_run
	@start=$$(date +%s); ($(call equivalence_check,$(3))) > $(3)/run.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$code -eq $(2) ]; then echo "ok   $(3) ($$seconds s, exit $$code)"; \
	  else echo "FAIL $(3) ($$seconds s, exit $$code, expected $(2))"; fi; \
	  $(call equivalence_verdict,$(3)); [ $$code -eq $(2) ]
endef

equivalence:
	@status=0; \
	  for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory equivalence-$$level || status=1; \
	  done; exit $$status

.PHONY: equivalence-rgn_path equivalence-rgn_top
equivalence-rgn_path:
	$(call equivalence_job,rgn_path,rtl,$(GATE)/eq/rgn_path_rtl,$(BUILD)/rgn_path/synth/rgn_path.v)
	$(call equivalence_run,rgn_path,0,$(GATE)/eq/rgn_path_rtl)
	$(call equivalence_job,rgn_path,layout,$(GATE)/eq/rgn_path_layout,$(BUILD)/rgn_path/$(GATE_STAGE)/rgn_path.v)
	$(call equivalence_run,rgn_path,0,$(GATE)/eq/rgn_path_layout)

equivalence-rgn_top:
	$(call equivalence_job,rgn_top,rtl,$(GATE)/eq/rgn_top_rtl,$(BUILD)/rgn_top/synth/rgn_top.v)
	$(call equivalence_run,rgn_top,0,$(GATE)/eq/rgn_top_rtl)
	$(call equivalence_job,rgn_top,layout,$(GATE)/eq/rgn_top_layout,$(BUILD)/rgn_top/$(GATE_STAGE)/rgn_top.v)
	$(call equivalence_run,rgn_top,0,$(GATE)/eq/rgn_top_layout)

# one inverted flop input in the routed partition must be found different (exit 1)
$(GATE)/eq/rgn_path_bad_flop.v: $(BUILD)/rgn_path/$(GATE_STAGE)/rgn_path.v FORCE
	@mkdir -p $(@D)
	python3 tb/gate/break_netlist.py $< $@ 'u_bist/run_ready$$_DFF_PN0_' D invert

equivalence-bad: $(GATE)/eq/rgn_path_bad_flop.v
	$(call equivalence_job,rgn_path,layout,$(GATE)/eq/rgn_path_bad,$<)
	$(call equivalence_run,rgn_path,1,$(GATE)/eq/rgn_path_bad)

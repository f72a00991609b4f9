# Release 2.1's partition netlist against release 2.0's routed one, register by register, in two
# comparisons. With the reset free, every register with its reset and every output is compared,
# and the macros' enable pins, which release 2.1 holds off while the reset is low, are tied to 0
# alike in both copies, so that they are left out. With the reset held high, the macros' pins are
# compared as well. Both hold scan_en at 0 and take scan_out off, since the chains are stitched by
# location, and leave the unused spare cells out.

EQUIVALENCE_2_1 := $(BUILD)/equivalence_2_1
EQUIVALENCE_2_1_BUDGET ?= 900
EQUIVALENCE_2_1_THREADS ?= 4
REFERENCE_2_0 := $(BUILD)/release_2_0/rgn_path/final/rgn_path.v
CANDIDATE_2_1 ?= $(BUILD)/release_2_1/rgn_path/final/rgn_path.v
# the synthesized netlist has no spare cells, so it goes with CANDIDATE_2_1_DROP=
CANDIDATE_2_1_DROP ?= spare_*

# the pins that release 2.1 gates with the reset, nine on each of the five two-port macros
MACRO_ENABLES := A_MEN|A_REN|B_MEN|B_WEN|A_BIST_MEN|A_BIST_WEN|A_BIST_REN|B_BIST_MEN|B_BIST_WEN
MACRO_ENABLE_COUNT := 45

# known-bad candidates: a register without its reset, and one macro enable wired to the other port's
WRONG_RESET_2_1 := u_bist/run_ready
WRONG_ENABLE_2_1 := u_ctx_phase/u_macro A_MEN B_MEN

# tie the enable pins of a netlist to 0, all of them or none
equivalence_2_1_tie = test $$(grep -oE '\.($(MACRO_ENABLES))\(' $(1) | wc -l) -eq $(MACRO_ENABLE_COUNT) && \
  sed -i -E "s/\.($(MACRO_ENABLES))\([^()]*\)/.\1(1'b0)/g" $(1) && \
  test $$(grep -oE "\.($(MACRO_ENABLES))\(1'b0\)" $(1) | wc -l) -eq $(MACRO_ENABLE_COUNT) || \
  { echo "$(1) does not have $(MACRO_ENABLE_COUNT) macro enable pins"; exit 1; }

# job folder: folder, candidate netlist, kind (free or held)
define equivalence_2_1_inputs
	@rm -rf $(1) && mkdir -p $(1)/in
	@python3 tb/gate/drop_output.py $(REFERENCE_2_0) $(1)/in/golden.v rgn_path scan_out
	@python3 tb/gate/drop_instances.py $(1)/in/golden.v $(1)/in/golden.v 'spare_*' > $(1)/drop.log
	@python3 tb/gate/drop_output.py $(2) $(1)/in/net.v rgn_path scan_out
	@$(if $(CANDIDATE_2_1_DROP),python3 tb/gate/drop_instances.py $(1)/in/net.v $(1)/in/net.v \
	  '$(CANDIDATE_2_1_DROP)' >> $(1)/drop.log)
	@$(if $(filter free,$(3)),$(call equivalence_2_1_tie,$(1)/in/golden.v))
	@$(if $(filter free,$(3)),$(call equivalence_2_1_tie,$(1)/in/net.v))
	@$(call equivalence_2_1_job,$(3),$(1))
endef

# a comparison that must end as different and name a point: folder, point
define equivalence_2_1_differs
	@start=$$(date +%s); ($(call equivalence_check,$(1))) > $(1)/run.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$code -eq 1 ] && $(call equivalence_names,$(1),$(2)); then \
	    echo "ok   $(1) ($$seconds s, exit 1, $(2) differs)"; \
	  else echo "FAIL $(1) ($$seconds s, exit $$code, expected 1 naming $(2))"; fi; \
	  $(call equivalence_verdict,$(1)); $(call equivalence_differences,$(1)); \
	  [ $$code -eq 1 ] && $(call equivalence_names,$(1),$(2))
endef

.PHONY: equivalence-2.1 equivalence-2.1-fails equivalence-2.1-free equivalence-2.1-held \
  equivalence-2.1-wrong-reset equivalence-2.1-wrong-enable

equivalence-2.1:
	@status=0; \
	  $(MAKE) --no-print-directory equivalence-2.1-free || status=1; \
	  $(MAKE) --no-print-directory equivalence-2.1-held || status=1; \
	  exit $$status

equivalence-2.1-free: $(REFERENCE_2_0) $(CANDIDATE_2_1)
	$(call equivalence_2_1_inputs,$(EQUIVALENCE_2_1)/free,$(CANDIDATE_2_1),free)
	$(call equivalence_run,rgn_path,0,$(EQUIVALENCE_2_1)/free)

equivalence-2.1-held: $(REFERENCE_2_0) $(CANDIDATE_2_1)
	$(call equivalence_2_1_inputs,$(EQUIVALENCE_2_1)/held,$(CANDIDATE_2_1),held)
	$(call equivalence_run,rgn_path,0,$(EQUIVALENCE_2_1)/held)

$(EQUIVALENCE_2_1)/wrong/reset.v: $(CANDIDATE_2_1) FORCE
	@mkdir -p $(@D)
	python3 tb/gate/break_netlist.py $< $@ '$(WRONG_RESET_2_1)$$_DFF_PN0_' RESET_B 1

# the two pins of one macro trade nets
$(EQUIVALENCE_2_1)/wrong/enable.v: $(CANDIDATE_2_1) FORCE
	@mkdir -p $(@D)
	perl -0777 -pe '$$swapped = s{(\\$(word 1,$(WRONG_ENABLE_2_1)) +\((?:(?!\);).)*?\.$(word 2,$(WRONG_ENABLE_2_1))\()([^()]*)(\)(?:(?!\);).)*?\.$(word 3,$(WRONG_ENABLE_2_1))\()([^()]*)\)}{$$1$$4$$3$$2)}s; die "no pins of $(word 1,$(WRONG_ENABLE_2_1)) swapped\n" unless $$swapped' $< > $@
	@! cmp -s $< $@

equivalence-2.1-fails:
	@status=0; \
	  $(MAKE) --no-print-directory equivalence-2.1-wrong-reset || status=1; \
	  $(MAKE) --no-print-directory equivalence-2.1-wrong-enable || status=1; \
	  exit $$status

# the register without its reset differs with the reset free
equivalence-2.1-wrong-reset: $(REFERENCE_2_0) $(EQUIVALENCE_2_1)/wrong/reset.v
	$(call equivalence_2_1_inputs,$(EQUIVALENCE_2_1)/free_wrong_reset,$(EQUIVALENCE_2_1)/wrong/reset.v,free)
	$(call equivalence_2_1_differs,$(EQUIVALENCE_2_1)/free_wrong_reset,$(WRONG_RESET_2_1))

# the swapped enable differs with the reset held high
equivalence-2.1-wrong-enable: $(REFERENCE_2_0) $(EQUIVALENCE_2_1)/wrong/enable.v
	$(call equivalence_2_1_inputs,$(EQUIVALENCE_2_1)/held_wrong_enable,$(EQUIVALENCE_2_1)/wrong/enable.v,held)
	$(call equivalence_2_1_differs,$(EQUIVALENCE_2_1)/held_wrong_enable,$(word 1,$(WRONG_ENABLE_2_1)).$(word 2,$(WRONG_ENABLE_2_1)))

# The direct comparison above stays undecided on the accumulator's weight product, which the two
# releases' synthesis runs built differently. Its stand-in is a chain: each release's routed
# netlist against its own RTL (make gate, and the record of release 2.0), and release 2.0's RTL
# against release 2.1's, both lowered alike to generic gates that keep every register, compared
# register by register with the reset free (the macros' enable pins tied alike) and held high.
EQUIVALENCE_2_1_RTL := $(EQUIVALENCE_2_1)/rtl

.PHONY: equivalence-2.1-rtl equivalence-2.1-rtl-fails
equivalence-2.1-rtl: $(R20_SRC)/applied
	$(call equivalence_rtl_lower,rgn_path,$(R20_SRC)/rtl,$(EQUIVALENCE_2_1_RTL)/golden)
	$(call equivalence_rtl_bridge,rgn_path,$(EQUIVALENCE_2_1_RTL)/golden)
	$(call equivalence_rtl_lower,rgn_path,rtl,$(EQUIVALENCE_2_1_RTL)/candidate)
	$(call equivalence_rtl_bridge,rgn_path,$(EQUIVALENCE_2_1_RTL)/candidate)
	$(call equivalence_rtl_release,rgn_path,$(EQUIVALENCE_2_1_RTL)/golden,$(EQUIVALENCE_2_1_RTL)/candidate,$(EQUIVALENCE_2_1_RTL)/held)
	$(call equivalence_rtl_job,rgn_path,release_2_1_held,$(EQUIVALENCE_2_1_RTL)/held)
	$(call equivalence_run,rgn_path,0,$(EQUIVALENCE_2_1_RTL)/held)
	$(call equivalence_rtl_release,rgn_path,$(EQUIVALENCE_2_1_RTL)/golden,$(EQUIVALENCE_2_1_RTL)/candidate,$(EQUIVALENCE_2_1_RTL)/free)
	@$(call equivalence_2_1_tie,$(EQUIVALENCE_2_1_RTL)/free/in/golden.v)
	@$(call equivalence_2_1_tie,$(EQUIVALENCE_2_1_RTL)/free/in/net.v)
	$(call equivalence_rtl_job,rgn_path,release_2_1_free,$(EQUIVALENCE_2_1_RTL)/free)
	$(call equivalence_run,rgn_path,0,$(EQUIVALENCE_2_1_RTL)/free)

# with the reset free and the enable pins left untied, release 2.1's lowering must differ from
# release 2.0's at the macros' enables, which it holds off while the reset is low
equivalence-2.1-rtl-fails: $(EQUIVALENCE_2_1_RTL)/candidate/in/net.v
	@rm -rf $(EQUIVALENCE_2_1_RTL)/free_untied && mkdir -p $(EQUIVALENCE_2_1_RTL)/free_untied/in
	@cp $(EQUIVALENCE_2_1_RTL)/golden/in/net.v $(EQUIVALENCE_2_1_RTL)/free_untied/in/golden.v
	@cp $(EQUIVALENCE_2_1_RTL)/candidate/in/net.v $(EQUIVALENCE_2_1_RTL)/free_untied/in/net.v
	@cp $(EQUIVALENCE_2_1_RTL)/golden/in/ref.v.boxes $(EQUIVALENCE_2_1_RTL)/free_untied/in/boxes.v
	$(call equivalence_rtl_job,rgn_path,release_2_1_free,$(EQUIVALENCE_2_1_RTL)/free_untied)
	$(call equivalence_2_1_differs,$(EQUIVALENCE_2_1_RTL)/free_untied,_MEN)

# Release 1.3's RTL against release 1.2's, register by register, with each clock gate taken as the
# enable of its registers. Both releases are lowered alike to generic gates that keep every
# register under its name. Each lowering is proved equal to its own RTL with registers free, and
# the two lowerings are then compared with registers paired. The lowering drops the register bits
# that nothing reads, the same in both releases, which a paired comparison with the RTL itself
# would leave without a partner.

EQUIVALENCE_RTL := $(BUILD)/equivalence_rtl
EQUIVALENCE_RTL_BUDGET ?= 900
EQUIVALENCE_RTL_THREADS ?= 3
LEVEL ?= rgn_path

# release 1.2's RTL, as the build rebuilds it from main's by reversing release 1.3's patch
GOLDEN_RTL ?= $(R12_SRC)/rtl
GOLDEN_READY := $(if $(filter $(R12_SRC)/rtl,$(GOLDEN_RTL)),$(R12_SRC)/applied)

# release 1.3's RTL, which the build rebuilds from main's by reversing release 2.1's patch
CANDIDATE_RTL ?= $(R20_SRC)/rtl
CANDIDATE_READY := $(if $(filter $(R20_SRC)/rtl,$(CANDIDATE_RTL)),$(R20_SRC)/applied)

# one gate enable of each level made wrong on purpose: file, first term of the enable, its wrong stand-in,
# and a register behind that gate, which the comparison must name as different
WRONG_ENABLE_rgn_path := rgn_path_context.sv take_estimate take_symbol u_context.delay_hold
WRONG_ENABLE_rgn_top := rgn_top_timebase.sv sample_valid start u_timebase.delay

# a level's sources in a release's folder, the package first: level, folder, list
define equivalence_rtl_sources
	@ls $(2)/rgn_pkg.sv > $(3)
	@ls $(2)/*.sv | grep -v -e '/rgn_pkg.sv$$' $(if $(filter rgn_path,$(1)),-e '/rgn_top') >> $(3)
endef

# job file: level, kind (lowering or release), folder
define equivalence_rtl_job
	@sed -e "s#@LIBERTY@#$(GATE_LIBERTY)#" -e "s#@BUDGET@#$(EQUIVALENCE_RTL_BUDGET)#" \
	  -e "s#@THREADS@#$(EQUIVALENCE_RTL_THREADS)#" tools/equivalence/$(1)_$(2).yaml > $(3)/job.yaml
endef

# lowering of one release: level, source folder, job folder
define equivalence_rtl_lower
	@rm -rf $(3) && mkdir -p $(3)/in
	$(call equivalence_rtl_sources,$(1),$(2),$(3)/sources.txt)
	@$(call rtl_lowering,$(1),$(BLACKBOXES_$(1)),$(3)/lowered.gates.v,$$(cat $(3)/sources.txt)) > $(3)/lowering.log 2>&1
	@python3 tb/gate/drop_output.py $(3)/lowered.gates.v $(3)/in/net.v $(1) scan_out
	@$(call equivalence_reference,$(1),$(BLACKBOXES_$(1)),$(3)/in/ref.v,$$(cat $(3)/sources.txt)) > $(3)/reference.log 2>&1
endef

# the lowering against its own RTL: level, job folder
define equivalence_rtl_bridge
	$(call equivalence_rtl_job,$(1),lowering,$(2))
	$(call equivalence_run,$(1),0,$(2))
endef

# two lowerings, register by register: level, golden's job folder, candidate's job folder, folder
define equivalence_rtl_release
	@rm -rf $(4) && mkdir -p $(4)/in
	@cp $(2)/in/net.v $(4)/in/golden.v
	@cp $(3)/in/net.v $(4)/in/net.v
	@cp $(2)/in/ref.v.boxes $(4)/in/boxes.v
	$(call equivalence_rtl_job,$(1),release,$(4))
endef

# A comparison that must fail: folder, register that it must name. While the candidate has
# clock gates that the golden lacks, a difference ends as no answer (exit 2) rather than
# different (exit 1), so the named points that differ decide.
define equivalence_rtl_differs
	@($(call equivalence_check,$(1))) > $(1)/run.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep 'points that differ' $(1)/run.log | grep -q -F '$(2)'; then \
	    echo "ok   $(1) (exit $$code, $(2) differs)"; \
	  else echo "FAIL $(1) (exit $$code, $(2) not named as different)"; fi; \
	  $(call equivalence_verdict,$(1)); grep 'points that differ' $(1)/run.log | cut -c1-400; \
	  [ $$code -ne 0 ] && grep 'points that differ' $(1)/run.log | grep -q -F '$(2)'
endef

.PHONY: equivalence-rtl equivalence-rtl-bad

equivalence-rtl: $(GOLDEN_READY) $(CANDIDATE_READY)
	$(call equivalence_rtl_lower,$(LEVEL),$(GOLDEN_RTL),$(EQUIVALENCE_RTL)/$(LEVEL)/golden)
	$(call equivalence_rtl_bridge,$(LEVEL),$(EQUIVALENCE_RTL)/$(LEVEL)/golden)
	$(call equivalence_rtl_lower,$(LEVEL),$(CANDIDATE_RTL),$(EQUIVALENCE_RTL)/$(LEVEL)/candidate)
	$(call equivalence_rtl_bridge,$(LEVEL),$(EQUIVALENCE_RTL)/$(LEVEL)/candidate)
	$(call equivalence_rtl_release,$(LEVEL),$(EQUIVALENCE_RTL)/$(LEVEL)/golden,$(EQUIVALENCE_RTL)/$(LEVEL)/candidate,$(EQUIVALENCE_RTL)/$(LEVEL)/release)
	$(call equivalence_run,$(LEVEL),0,$(EQUIVALENCE_RTL)/$(LEVEL)/release)

# the comparison must find a copy of the candidate with one wrong gate enable different
WRONG_ENABLE := $(WRONG_ENABLE_$(LEVEL))
WRONG_FOLDER := $(EQUIVALENCE_RTL)/$(LEVEL)/bad
WRONG_COPY := $(WRONG_FOLDER)/rtl

equivalence-rtl-bad: $(GOLDEN_READY) $(CANDIDATE_READY)
	@test -n "$(WRONG_ENABLE)" || { echo "no wrong enable is named for $(LEVEL)"; exit 1; }
	@rm -rf $(WRONG_FOLDER) && mkdir -p $(WRONG_COPY) && cp $(CANDIDATE_RTL)/*.sv $(WRONG_COPY)/
	@test $$(grep -cE '\.enable +\($(word 2,$(WRONG_ENABLE))\b' $(WRONG_COPY)/$(word 1,$(WRONG_ENABLE))) -eq 1
	@sed -i -E 's/(\.enable +)\($(word 2,$(WRONG_ENABLE))\b/\1($(word 3,$(WRONG_ENABLE))/' \
	  $(WRONG_COPY)/$(word 1,$(WRONG_ENABLE))
	@! cmp -s $(CANDIDATE_RTL)/$(word 1,$(WRONG_ENABLE)) $(WRONG_COPY)/$(word 1,$(WRONG_ENABLE))
	$(call equivalence_rtl_lower,$(LEVEL),$(GOLDEN_RTL),$(WRONG_FOLDER)/golden)
	$(call equivalence_rtl_lower,$(LEVEL),$(WRONG_COPY),$(WRONG_FOLDER)/candidate)
	$(call equivalence_rtl_release,$(LEVEL),$(WRONG_FOLDER)/golden,$(WRONG_FOLDER)/candidate,$(WRONG_FOLDER)/release)
	$(call equivalence_rtl_differs,$(WRONG_FOLDER)/release,$(word 4,$(WRONG_ENABLE)))

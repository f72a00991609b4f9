# Sources of the earlier releases, rebuilt from main's (see the note in the Makefile): a copy
# of main's rtl, tb and model with release 2.3's patches reversed gives release 2.2's, a copy of
# that with release 2.2's patches reversed gives release 2.1's, a copy of
# that with release 2.1's patches reversed gives release 2.0's, which
# release 1.3 shares, a copy of that with release 1.3's patches reversed gives release 1.2's, a
# copy of that with release 1.2's patches reversed gives release 1.1's, and a copy of that with
# release 1.1's patches reversed gives release 1.0's. Each copy's cases are generated there by
# its own generator, and its bench reads them from there.
R23_PATCHES := $(sort $(wildcard eco/release_2_3/*.patch))
R22_PATCHES := $(sort $(wildcard eco/release_2_2/*.patch))
R21_PATCHES := $(sort $(wildcard eco/release_2_1/*.patch))
R13_PATCHES := $(sort $(wildcard eco/release_1_3/*.patch))
R12_PATCHES := $(sort $(wildcard eco/release_1_2/*.patch))
R11_PATCHES := $(sort $(wildcard eco/release_1_1/*.patch))
MAIN_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.py model/*.py model/tests/*.py)

# folder of the copy, folder that it is copied from, patches to reverse
define release_sources
	rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests $(1)/applied
	mkdir -p $(1)
	cp -r $(2)/rtl $(2)/tb $(2)/model $(1)/
	sed -i 's#{"[^"]*tests/cases/", test_name}#{"tests/cases/", test_name}#' $(1)/tb/rgn_tb.sv
	$(foreach p,$(3),patch -f -R -E -s -p1 --no-backup-if-mismatch -d $(1) < $(p) &&) true
	sed -i 's#{"[^"]*tests/cases/", test_name}#{"$(1)/tests/cases/", test_name}#' $(1)/tb/rgn_tb.sv
	grep -q '{"$(1)/tests/cases/", test_name}' $(1)/tb/rgn_tb.sv
	cd $(1) && python3 model/gen_cases.py > gen_cases.log
	touch $(1)/applied
endef

$(R22_SRC)/inputs.sha: $(R23_PATCHES) $(MAIN_SOURCES) FORCE
	$(stamp)

$(R22_SRC)/applied: $(R22_SRC)/inputs.sha
	$(call release_sources,$(R22_SRC),.,$(R23_PATCHES))

$(R21_SRC)/inputs.sha: $(R22_SRC)/inputs.sha $(R22_PATCHES) FORCE
	$(stamp)

$(R21_SRC)/applied: $(R21_SRC)/inputs.sha $(R22_SRC)/applied
	$(call release_sources,$(R21_SRC),$(R22_SRC),$(R22_PATCHES))

$(R20_SRC)/inputs.sha: $(R21_SRC)/inputs.sha $(R21_PATCHES) FORCE
	$(stamp)

$(R20_SRC)/applied: $(R20_SRC)/inputs.sha $(R21_SRC)/applied
	$(call release_sources,$(R20_SRC),$(R21_SRC),$(R21_PATCHES))

$(R12_SRC)/inputs.sha: $(R20_SRC)/inputs.sha $(R13_PATCHES) FORCE
	$(stamp)

$(R12_SRC)/applied: $(R12_SRC)/inputs.sha $(R20_SRC)/applied
	$(call release_sources,$(R12_SRC),$(R20_SRC),$(R13_PATCHES))

$(R11_SRC)/inputs.sha: $(R12_SRC)/inputs.sha $(R12_PATCHES) FORCE
	$(stamp)

$(R11_SRC)/applied: $(R11_SRC)/inputs.sha $(R12_SRC)/applied
	$(call release_sources,$(R11_SRC),$(R12_SRC),$(R12_PATCHES))

$(R10_SRC)/inputs.sha: $(R11_SRC)/inputs.sha $(R11_PATCHES) FORCE
	$(stamp)

$(R10_SRC)/applied: $(R10_SRC)/inputs.sha $(R11_SRC)/applied
	$(call release_sources,$(R10_SRC),$(R11_SRC),$(R11_PATCHES))

$(R22_SRC)/rtl/%.sv $(R22_SRC)/tb/%.sv: $(R22_SRC)/applied ;
$(R21_SRC)/rtl/%.sv $(R21_SRC)/tb/%.sv: $(R21_SRC)/applied ;
$(R20_SRC)/rtl/%.sv $(R20_SRC)/tb/%.sv: $(R20_SRC)/applied ;
$(R12_SRC)/rtl/%.sv $(R12_SRC)/tb/%.sv: $(R12_SRC)/applied ;
$(R11_SRC)/rtl/%.sv $(R11_SRC)/tb/%.sv: $(R11_SRC)/applied ;
$(R10_SRC)/rtl/%.sv $(R10_SRC)/tb/%.sv: $(R10_SRC)/applied ;

.PHONY: release-1.0-src release-1.1-src release-1.2-src release-2.0-src release-2.1-src release-2.1-sources \
  release-2.2-src release-2.2-sources
release-2.2-src: $(R22_SRC)/applied
release-2.1-src: $(R21_SRC)/applied
release-2.0-src: $(R20_SRC)/applied
release-1.0-src: $(R10_SRC)/applied
release-1.1-src: $(R11_SRC)/applied
release-1.2-src: $(R12_SRC)/applied

# release 1.3's change to the RTL, written against release 1.2's commit once main's RTL differs
# from it; until then release 1.2's sources are a copy of main's
R12_COMMIT := e0eb8dd
R12_COMMITTED := $(BUILD)/release_1_2/committed

.PHONY: release-1.3-patch
release-1.3-patch:
	rm -rf $(R12_COMMITTED) && mkdir -p $(R12_COMMITTED)
	git archive $(R12_COMMIT) rtl | tar -x -C $(R12_COMMITTED)
	scripts/release_patch.sh $(R12_COMMITTED) . rtl > $(R12_COMMITTED)/rtl.patch
	mkdir -p eco/release_1_3 && mv $(R12_COMMITTED)/rtl.patch eco/release_1_3/rtl.patch

# release 2.1's change to the RTL, from release 2.0's commit to release 2.1's
R20_COMMIT := b33e31a
R20_COMMITTED := $(BUILD)/release_2_0/committed

.PHONY: release-2.1-patch
release-2.1-patch:
	rm -rf $(R20_COMMITTED) && mkdir -p $(R20_COMMITTED)/release_2_1
	git archive $(R20_COMMIT) rtl | tar -x -C $(R20_COMMITTED)
	git archive $(R21_COMMIT) rtl | tar -x -C $(R20_COMMITTED)/release_2_1
	scripts/release_patch.sh $(R20_COMMITTED) $(R20_COMMITTED)/release_2_1 rtl > $(R20_COMMITTED)/rtl.patch
	mkdir -p eco/release_2_1 && mv $(R20_COMMITTED)/rtl.patch eco/release_2_1/rtl.patch

# release 2.2's change to the RTL, written against release 2.1's commit
R21_COMMIT := 220d5ca
R21_COMMITTED := $(BUILD)/release_2_1/committed

.PHONY: release-2.2-patch
release-2.2-patch:
	rm -rf $(R21_COMMITTED) && mkdir -p $(R21_COMMITTED)
	git archive $(R21_COMMIT) rtl model | tar -x -C $(R21_COMMITTED)
	scripts/release_patch.sh $(R21_COMMITTED) . rtl model > $(R21_COMMITTED)/rtl.patch
	mkdir -p eco/release_2_2 && mv $(R21_COMMITTED)/rtl.patch eco/release_2_2/rtl.patch

# release 2.1's RTL and model as the build recovers them, against those of release 2.1's commit
release-2.1-sources: $(R21_SRC)/applied
	rm -rf $(R21_COMMITTED) && mkdir -p $(R21_COMMITTED)
	git archive $(R21_COMMIT) rtl model | tar -x -C $(R21_COMMITTED)
	diff -r -x __pycache__ $(R21_COMMITTED)/rtl $(R21_SRC)/rtl
	diff -r -x __pycache__ $(R21_COMMITTED)/model $(R21_SRC)/model
	@echo "ok   release 2.1's RTL and model recovered from main's equal commit $(R21_COMMIT)'s"

# release 2.3's change to the RTL, written against release 2.2's commit
R22_COMMIT := ef2deb1
R22_COMMITTED := $(BUILD)/release_2_2/committed

.PHONY: release-2.3-patch
release-2.3-patch:
	rm -rf $(R22_COMMITTED) && mkdir -p $(R22_COMMITTED)
	git archive $(R22_COMMIT) rtl model | tar -x -C $(R22_COMMITTED)
	scripts/release_patch.sh $(R22_COMMITTED) . rtl model > $(R22_COMMITTED)/rtl.patch
	mkdir -p eco/release_2_3 && mv $(R22_COMMITTED)/rtl.patch eco/release_2_3/rtl.patch

# release 2.2's RTL and model as the build recovers them, against those of release 2.2's commit
release-2.2-sources: $(R22_SRC)/applied
	rm -rf $(R22_COMMITTED) && mkdir -p $(R22_COMMITTED)
	git archive $(R22_COMMIT) rtl model | tar -x -C $(R22_COMMITTED)
	diff -r -x __pycache__ $(R22_COMMITTED)/rtl $(R22_SRC)/rtl
	diff -r -x __pycache__ $(R22_COMMITTED)/model $(R22_SRC)/model
	@echo "ok   release 2.2's RTL and model recovered from main's equal commit $(R22_COMMIT)'s"

# proofs that the mutants which no test can catch change no output, then each
# proof with its condition taken away, which must fail. A proof that fails and is listed in
# signoff/pending under mutant-proof-NAME stays open: it is still run and printed, and any
# other failure fails the target
.PHONY: mutant-proofs

mutant_proof_run = python3 tb/mutants/prove.py $(1) --out $(BUILD)/mutants/proofs > $(BUILD)/mutants/$(2).log 2>&1; \
  cat $(BUILD)/mutants/$(2).log; \
  if ! grep -q -E '^(ok  |FAIL) ' $(BUILD)/mutants/$(2).log; then echo "FAIL $(2): no proof reported"; status=1; fi; \
  for name in $$(sed -n 's/^FAIL \([a-z_]*\): .*/\1/p' $(BUILD)/mutants/$(2).log); do \
    if grep -q "^mutant-proof-$$name " signoff/pending; then echo "OPEN $$name ($(2), listed as mutant-proof-$$name)"; \
    else status=1; fi; \
  done; \
  if grep -v -E '^(ok  |FAIL) ' $(BUILD)/mutants/$(2).log | grep -q -i -E 'error|traceback'; then status=1; fi;

mutant-proofs:
	@mkdir -p $(BUILD)/mutants; status=0; \
	$(call mutant_proof_run,,proofs) \
	$(call mutant_proof_run,--bad,bad) \
	exit $$status

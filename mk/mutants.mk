# proofs that the mutants which no test can catch change no output, then each
# proof with its condition taken away, which must fail
.PHONY: mutant-proofs

mutant-proofs:
	python3 tb/mutants/prove.py --out $(BUILD)/mutants/proofs
	python3 tb/mutants/prove.py --bad --out $(BUILD)/mutants/proofs

# surviving mutants against the RTL, and two mutants that must be found different
PROOFS_DIR = $(BUILD)/proofs
PROOF_THREADS = 4

.PHONY: prove-survivors

prove-survivors:
	@mkdir -p $(PROOFS_DIR)
	python3 scripts/prove_survivors.py --checker "$(EQUIVALENCE_MUTANT) --threads $(PROOF_THREADS)" --work $(PROOFS_DIR) \
	  2>&1 | tee $(PROOFS_DIR)/proofs.log

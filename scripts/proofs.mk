# surviving mutants against the RTL, and two mutants that must be found different
PROOFS_DIR = $(BUILD)/proofs
PROOF_THREADS = 4

.PHONY: prove-survivors

prove-survivors:
	@mkdir -p $(PROOFS_DIR)
	python3 scripts/prove_survivors.py --checker "$(EQUIVALENCE_MUTANT) --threads $(PROOF_THREADS)" --work $(PROOFS_DIR) \
	  2>&1 | tee $(PROOFS_DIR)/proofs.log

# The synthesized netlist against the synthesis of release 2.1's patched RTL, which make builds at the
# release commit in a checkout of its own. It holds for release 3.0 (7ab3ae5). The mends of release 3.1
# change the function of the lane front ends, the lane map and the register requests, so make signoff
# runs it no longer.
RELEASE_2.1_NETLIST = $(RELEASES_DIR)/2.1/build/eco/synth/$(DESIGN).v

.PHONY: release-2.1-netlist prove-release-2.1 prove-release-2.1-bad

# The releases' variables are set after this file is read, so the checkout is made in the recipe.
release-2.1-netlist:
	@mkdir -p $(LOG_DIR)
	$(MAKE) $(RELEASES_DIR)/2.1/Makefile
	$(call release_make,2.1,eco-synth)

prove-release-2.1: $(NETLIST) release-2.1-netlist
	@mkdir -p $(PROOFS_DIR)/release_2.1
	$(EQUIVALENCE_NETLISTS) --golden $(RELEASE_2.1_NETLIST) --candidate $(NETLIST) --work $(PROOFS_DIR)/release_2.1 \
	  --lib $(SLOW_LIB_FILES) $(MACRO_LIBS) 2>&1 | tee $(LOG_DIR)/prove_release_2.1.log

# The bad input is the netlist with the data pin of the CONTROL[3] register tied low, which the proof
# must find different (exit 1). An exit 2 means no answer and says nothing about the proof.
RELEASE_2.1_BAD_DIR = $(PROOFS_DIR)/release_2.1_bad

prove-release-2.1-bad: $(NETLIST) release-2.1-netlist
	@mkdir -p $(RELEASE_2.1_BAD_DIR)
	sed -e "/u_regs\.trigger_on_drop/,/);/s/\.D(.*)/.D(1'b0)/" $(NETLIST) > $(RELEASE_2.1_BAD_DIR)/$(DESIGN).v
	! cmp -s $(NETLIST) $(RELEASE_2.1_BAD_DIR)/$(DESIGN).v
	status=0; $(EQUIVALENCE_NETLISTS) --golden $(RELEASE_2.1_NETLIST) --candidate $(RELEASE_2.1_BAD_DIR)/$(DESIGN).v \
	  --work $(RELEASE_2.1_BAD_DIR)/check --lib $(SLOW_LIB_FILES) $(MACRO_LIBS) > $(LOG_DIR)/prove_release_2.1_bad.log 2>&1 \
	  || status=$$?; cat $(LOG_DIR)/prove_release_2.1_bad.log; test $$status -eq 1

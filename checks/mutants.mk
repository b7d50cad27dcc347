# ============================================================================
# mutants.mk : equivalence proofs of the surviving lane mutants
# ============================================================================

BUILD          ?= build
MUTANT_BUILD   ?= $(BUILD)/proof_h
MUTANT_TIMEOUT ?= 300
MUTANT_CASE    := tests/cases/mutant_start_event_inverted.toml

.PHONY: mutant-proofs mutant-proofs-test

# Every mutant of class a in checks/mutants/survivors.toml, one after another
mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@python3 checks/mutants/proof.py --build $(MUTANT_BUILD) --timeout $(MUTANT_TIMEOUT) \
	  > $(MUTANT_BUILD)/proofs.log 2>&1 && status=0 || status=$$?; \
	  cat $(MUTANT_BUILD)/proofs.log; exit $$status

# The proof must find the difference of a mutant that changes the lane
mutant-proofs-test:
	@mkdir -p $(MUTANT_BUILD)/case
	@python3 checks/mutants/proof.py --survivors $(MUTANT_CASE) --build $(MUTANT_BUILD)/case \
	  --timeout $(MUTANT_TIMEOUT) > $(MUTANT_BUILD)/case/proof.log 2>&1 && status=0 || status=$$?; \
	  cat $(MUTANT_BUILD)/case/proof.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL mutant 900: a difference was found' $(MUTANT_BUILD)/case/proof.log; then \
	    echo "PASS mutant-proofs-test: bad input rejected"; \
	  else echo "FAIL mutant-proofs-test: bad input not rejected"; exit 1; fi

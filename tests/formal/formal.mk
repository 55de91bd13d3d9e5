# ============================================================================
# formal.mk  Formal proof of the position unit busy
# ============================================================================

FORMAL_DIR     ?= build/formal
FORMAL_THREADS ?= 4
BUSY_PROOF     := tests/formal/position_busy.sby

.PHONY: busy_proof busy_proof_cases

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# sby exits with 0 only on a proof. A failure, an undecided induction and an
# error all fail the target.
busy_proof:
	@mkdir -p $(FORMAL_DIR)/busy_proof
	sby -f -j $(FORMAL_THREADS) -d $(FORMAL_DIR)/busy_proof/run $(BUSY_PROOF) \
	  > $(FORMAL_DIR)/busy_proof/proof.log 2>&1; status=$$?; \
	  grep -E 'failed assertion|summary: (engine|successful)|DONE' $(FORMAL_DIR)/busy_proof/proof.log | cut -d' ' -f4-; \
	  exit $$status

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case is a sed script for the RTL file of the same name, and the proof
# must then fail on a trace from reset.
BUSY_PROOF_CASES := $(wildcard tests/cases/busy_proof/*.sed)

busy_proof_cases:
	@test -n "$(BUSY_PROOF_CASES)" || { echo "tests/cases/busy_proof holds no case"; exit 1; }
	@for case in $(BUSY_PROOF_CASES); do \
	  name=$$(basename $$case .sed); \
	  folder=$(FORMAL_DIR)/busy_proof_cases/$$name; \
	  mkdir -p $$folder; \
	  edited=$$folder/$$name.sv; \
	  sed -f $$case rtl/$$name.sv > $$edited || exit 1; \
	  if cmp -s rtl/$$name.sv $$edited; then echo "$$case: the edit changes nothing"; exit 1; fi; \
	  sed "s|^rtl/$$name.sv$$|$$edited|" $(BUSY_PROOF) > $$folder/position_busy.sby; \
	  grep -q "^$$edited$$" $$folder/position_busy.sby || { echo "$$case: rtl/$$name.sv is not in the proof"; exit 1; }; \
	  if sby -f -j $(FORMAL_THREADS) -d $$folder/run $$folder/position_busy.sby > $$folder/proof.log 2>&1; then \
	    echo "$$case: the proof passed, but must fail"; exit 1; \
	  fi; \
	  grep -q 'counterexample trace \[basecase\]' $$folder/proof.log \
	    || { tail -5 $$folder/proof.log; echo "$$case: the proof failed with no trace from reset"; exit 1; }; \
	  sed -n '/counterexample trace \[basecase\]/,/counterexample trace \[induction\]/p' $$folder/proof.log \
	    | grep -v induction | cut -d' ' -f5-; \
	  echo "$$case: the proof fails, as it must"; \
	done

# ============================================================================
# mask_diff.mk  Layer-by-layer mask difference of two releases
# ============================================================================

# The base release's GDS against an ECO's. With MASK_DIFF_METAL_ONLY=1 a
# difference on any base layer fails the target, as a metal-only ECO needs.
# The names stay clear of the prefixes that the layout stages count into
# their checksums.
MASK_DIFF_FROM       ?= $(FLOW_DIR)/final/$(DESIGN_NAME).gds
MASK_DIFF_TO         ?= $(ECO_DIR)/flow/final/$(DESIGN_NAME).gds
MASK_DIFF_REPORT     ?= $(ECO_DIR)/mask_diff.txt
MASK_DIFF_THREADS    ?= 4
MASK_DIFF_METAL_ONLY ?= 0
MASK_DIFF_CASES_DIR  ?= $(FLOW_DIR)/mask_diff_cases

MASK_DIFF_RUN = $$PYTHON_EXE scripts/mask_diff.py --top $(DESIGN_NAME) --layer-map $(KIT_LAYER_MAP) \
                --threads $(MASK_DIFF_THREADS) $(if $(filter-out 0,$(MASK_DIFF_METAL_ONLY)),--metal-only)

.PHONY: mask_diff mask_diff_cases

# ----------------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------------

# Both files are read where they lie and never built from here, so that
# the report judges the GDS as it was handed off.
mask_diff:
	@test -n "$$PYTHON_EXE" || { echo "mask_diff: PYTHON_EXE is not set"; exit 1; }
	@for gds in $(MASK_DIFF_FROM) $(MASK_DIFF_TO); do \
	  test -f $$gds || { echo "mask_diff: no $$gds"; exit 1; }; \
	done
	@mkdir -p $(dir $(MASK_DIFF_REPORT))
	@$(MASK_DIFF_RUN) --from $(MASK_DIFF_FROM) --to $(MASK_DIFF_TO) --report $(MASK_DIFF_REPORT) \
	  > $(basename $(MASK_DIFF_REPORT)).log 2>&1; \
	  status=$$?; \
	  if [ -f $(MASK_DIFF_REPORT) ]; then cat $(MASK_DIFF_REPORT); \
	  else tail -20 $(basename $(MASK_DIFF_REPORT)).log; echo "mask_diff: no report"; fi; \
	  exit $$status

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case in tests/cases/mask_diff is a script NAME.py that writes an
# edited copy of MASK_DIFF_FROM. The metal-only difference against that
# copy must then fail on a base layer.
MASK_DIFF_CASES := $(wildcard tests/cases/mask_diff/*.py)

mask_diff_cases:
	@test -n "$(MASK_DIFF_CASES)" || { echo "tests/cases/mask_diff holds no case"; exit 1; }
	@test -n "$$PYTHON_EXE" || { echo "mask_diff_cases: PYTHON_EXE is not set"; exit 1; }
	@test -f $(MASK_DIFF_FROM) || { echo "mask_diff_cases: no $(MASK_DIFF_FROM)"; exit 1; }
	@for case in $(MASK_DIFF_CASES); do \
	  name=$$(basename $$case .py); folder=$(MASK_DIFF_CASES_DIR)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  $$PYTHON_EXE $$case --top $(DESIGN_NAME) $(MASK_DIFF_FROM) $$folder/$$name.gds > $$folder/edit.log 2>&1 \
	    || { tail -5 $$folder/edit.log; echo "$$case: the edit failed"; exit 1; }; \
	  cat $$folder/edit.log; \
	  if $(MAKE) --no-print-directory -s mask_diff MASK_DIFF_TO=$$folder/$$name.gds MASK_DIFF_METAL_ONLY=1 \
	       MASK_DIFF_REPORT=$$folder/mask_diff.txt > $$folder/check.log 2>&1; then \
	    echo "$$case: the check passed, but must fail"; exit 1; \
	  fi; \
	  grep -q '^mask_diff: .*(base layers: [1-9]' $$folder/mask_diff.txt 2>/dev/null \
	    || { tail -5 $$folder/check.log; echo "$$case: the check stopped short"; exit 1; }; \
	  rm -f $$folder/$$name.gds; \
	  grep -E '^FAIL|^mask_diff:' $$folder/mask_diff.txt; echo "$$case: the check fails, as it must"; \
	done

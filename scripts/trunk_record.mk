# ============================================================================
# trunk_record.mk  Core clock trunk record from the routed layout
# ============================================================================

# The names stay clear of the prefixes that the layout stages count into
# their checksums (TRUNK_ among them), so that setting one never reruns
# a stage.
RECORD_DIR      ?= build/trunk
RECORD_DEF      ?= $(FLOW_DIR)/final/$(DESIGN_NAME).def
RECORD_SPEF_DIR ?= $(FLOW_DIR)/final
RECORD_SDC      ?= constraints/$(DESIGN_NAME)_func.sdc
RECORD_CORNERS  ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RECORD_FILE     ?= $(RECORD_DIR)/trunk_record.txt

# A missed target fails the run only with RECORD_STRICT=1, so that the
# record can be written while the layout still misses.
RECORD_STRICT   ?= 0

RECORD_RUN       = $(OPENROAD) -exit -no_splash -threads 4

export RECORD_DIR RECORD_SDC RECORD_CORNERS RECORD_FILE RECORD_STRICT

.PHONY: trunk_record trunk_record_cases

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# The routed layout is read where it lies and never rebuilt from here. Each
# corner runs in a session of its own, one after another.
trunk_record:
	@mkdir -p $(RECORD_DIR)
	@rm -f $(RECORD_DIR)/*.dict $(RECORD_FILE)
	@for corner in $(RECORD_CORNERS); do \
	  echo "trunk record: $$corner"; \
	  RECORD_CORNER=$$corner RECORD_DEF=$(RECORD_DEF) RECORD_SPEF=$(RECORD_SPEF_DIR)/$(DESIGN_NAME)_$$corner.spef \
	    $(RECORD_RUN) scripts/trunk_record.tcl > $(RECORD_DIR)/$$corner.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(RECORD_DIR)/$$corner.log || tail -20 $(RECORD_DIR)/$$corner.log; exit 1; }; \
	done
	@RECORD_COMMIT="$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo ', with uncommitted changes')" \
	  $(RECORD_RUN) scripts/trunk_record.tcl > $(RECORD_DIR)/record.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Error|record)' $(RECORD_DIR)/record.log; exit $$status

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case is a sed script for the layout (NAME.def.sed) or for the slow
# corner's parasitics (NAME.spef.sed). The edited file stands in for the
# routed one in a slow-corner session, which must then fail its checks.
RECORD_CASES := $(wildcard tests/cases/trunk_record/*.sed)

trunk_record_cases:
	@test -n "$(RECORD_CASES)" || { echo "tests/cases/trunk_record holds no case"; exit 1; }
	@for edit in $(RECORD_CASES); do \
	  name=$$(basename $$edit .sed); \
	  folder=$(RECORD_DIR)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  def=$(RECORD_DEF); spef=$(RECORD_SPEF_DIR)/$(DESIGN_NAME)_ss_100C_1v60.spef; \
	  case $$name in \
	    *.def)  sed -f $$edit $$def > $$folder/edited.def || exit 1; original=$$def; def=$$folder/edited.def ;; \
	    *.spef) sed -f $$edit $$spef > $$folder/edited.spef || exit 1; original=$$spef; spef=$$folder/edited.spef ;; \
	    *) echo "$$edit: the name does not say which file it edits"; exit 1 ;; \
	  esac; \
	  if cmp -s $$original $$folder/edited.*; then echo "$$edit: the edit changes nothing"; exit 1; fi; \
	  if RECORD_DIR=$$folder RECORD_CORNER=ss_100C_1v60 RECORD_DEF=$$def RECORD_SPEF=$$spef \
	       $(RECORD_RUN) scripts/trunk_record.tcl > $$folder/check.log 2>&1; then \
	    echo "$$edit: the record was written, but must fail"; exit 1; \
	  fi; \
	  rm -f $$folder/edited.*; \
	  grep -q 'checks failed' $$folder/check.log \
	    || { tail -5 $$folder/check.log; echo "$$edit: the record stopped short"; exit 1; }; \
	  grep '^FAIL' $$folder/check.log; \
	  echo "$$edit: the record fails, as it must"; \
	done

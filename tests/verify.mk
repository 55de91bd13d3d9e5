# ============================================================================
# verify.mk  Equivalence, scan shift, reset, FIFO and CI targets
# ============================================================================

VERIFY_DIR ?= build/verify
VERIFY_DEF ?= $(call stage_def,detail_place)

SIM_MACROS := $(foreach macro,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"),tb/macros/$(macro).sv)

.PHONY: equiv equiv_cases scan_shift scan_shift_cases reset_known reset_known_cases fifo_bench fifo_bench_cases \
        fifo_tear_bench fifo_tear_bench_cases port_bench port_bench_cases \
        tool_check ci

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

NETLIST       := $(VERIFY_DIR)/netlist/$(DESIGN_NAME).v
EQUIV_DIR     := $(VERIFY_DIR)/equiv
EQUIV_NETLIST := $(EQUIV_DIR)/in/netlist.v

$(NETLIST): $(VERIFY_DEF) tests/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST=$@.tmp $(NETLIST_RUN) tests/write_netlist.tcl > $(@D)/write.log 2>&1 \
	  || { tail -20 $(@D)/write.log; exit 1; }
	mv $@.tmp $@

$(EQUIV_NETLIST): $(VERIFY_DEF) tests/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST=$@.tmp \
	  $(NETLIST_RUN) tests/write_netlist.tcl > $(EQUIV_DIR)/write.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/write.log; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

$(EQUIV_DIR)/in/reference.v: $(RTL_FILES) $(SRAM_VIEWS) tools/verify.mk
	@mkdir -p $(@D)
	$(call reference_write,$@)

# The placed netlist, scan chains stitched, against the RTL in functional mode.
equiv: $(EQUIV_DIR)/in/reference.v $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(EQUIV_JOB)
	$(call equiv_check,$(EQUIV_DIR))

# Each case edits the placed design before its netlist is written, and the
# check must then find a difference and show it.
EQUIV_CASES := $(wildcard tests/cases/equiv/*.tcl)

equiv_cases: $(VERIFY_DEF) $(EQUIV_DIR)/in/reference.v $(SYNTH_NETLIST) $(EQUIV_JOB)
	@test -n "$(EQUIV_CASES)" || { echo "tests/cases/equiv holds no case"; exit 1; }
	@for case in $(EQUIV_CASES); do \
	  folder=$(VERIFY_DIR)/equiv_cases/$$(basename $$case .tcl); \
	  rm -rf $$folder; \
	  mkdir -p $$folder/in; \
	  NETLIST_DEF=$< NETLIST=$$folder/in/netlist.v NETLIST_CASE=$$case \
	    $(NETLIST_RUN) tests/write_netlist.tcl > $$folder/write.log 2>&1 \
	    || { tail -5 $$folder/write.log; echo "$$case: the edit stopped short"; exit 1; }; \
	  cp $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/reference.v.boxes $$folder/in/; \
	  if $(MAKE) --no-print-directory -s equiv_case CASE_DIR=$$folder > $$folder/check.log 2>&1; then \
	    echo "$$case: the check passed, but must fail"; exit 1; \
	  fi; \
	  $(call equiv_refuted,$$folder) \
	    || { tail -5 $$folder/check.log; echo "$$case: the check stopped short"; exit 1; }; \
	  echo "$$case: the check fails, as it must"; \
	done

.PHONY: equiv_case
equiv_case:
	$(call equiv_check,$(CASE_DIR))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chain lengths and the set and reset nets come from the netlist itself,
# and the number of chains from the width of its scan ports, which must
# match SCAN_CHAINS. The summary shows a line for each chain.
# $(1) netlist, $(2) output folder
define scan_shift_run
	@mkdir -p $(2)
	python3 tests/scan_chains.py --netlist $(1) --liberty $(KIT_LIB_SLOW) --chains $(SCAN_CHAINS) \
	  --include $(2)/scan_chains.svh --report $(2)/chains.txt
	$(SIM_RUN) $(SIM_INCLUDE)$(2) $(SIM_TOP) sardinella_scan_shift_tb \
	  tests/scan_shift.sv $(1) $(SIM_MACROS) $(SIM_CELLS) > $(2)/sim.log 2>&1 \
	  || { grep -v -i warning $(2)/sim.log | tail -30; exit 1; }
	@grep -v -i warning $(2)/sim.log | tail -n $$(($(SCAN_CHAINS) + 4))
endef

scan_shift: $(NETLIST)
	$(call scan_shift_run,$(NETLIST),$(VERIFY_DIR)/scan_shift)

# Each case edits the placed design before its netlist is written, and the
# flush must then fail.
SCAN_SHIFT_CASES := $(wildcard tests/cases/scan_shift/*.tcl)

scan_shift_cases: $(VERIFY_DEF)
	@test -n "$(SCAN_SHIFT_CASES)" || { echo "tests/cases/scan_shift holds no case"; exit 1; }
	@for case in $(SCAN_SHIFT_CASES); do \
	  folder=$(VERIFY_DIR)/scan_shift_cases/$$(basename $$case .tcl); \
	  mkdir -p $$folder; \
	  NETLIST_DEF=$< NETLIST=$$folder/netlist.v NETLIST_CASE=$$case \
	    $(NETLIST_RUN) tests/write_netlist.tcl > $$folder/write.log 2>&1 \
	    || { tail -5 $$folder/write.log; echo "$$case: the edit stopped short"; exit 1; }; \
	  if $(MAKE) --no-print-directory -s scan_shift_case CASE_NETLIST=$$folder/netlist.v CASE_DIR=$$folder \
	       > $$folder/check.log 2>&1; then \
	    echo "$$case: the flush passed, but must fail"; exit 1; \
	  fi; \
	  grep -q -E '^FAIL|SCAN SHIFT FAIL' $$folder/check.log \
	    || { tail -5 $$folder/check.log; echo "$$case: the flush stopped short"; exit 1; }; \
	  grep -E '^FAIL|^[1-9][0-9]* internal' $$folder/check.log; \
	  grep -E '^chain .* [1-9][0-9]* wrong$$' $$folder/check.log | head -4; \
	  echo "$$case: the flush fails, as it must"; \
	done

.PHONY: scan_shift_case
scan_shift_case:
	$(call scan_shift_run,$(CASE_NETLIST),$(CASE_DIR))

# ----------------------------------------------------------------------------
# Control outputs after reset, in four states
# ----------------------------------------------------------------------------

# $(1) design files, $(2) output folder
define reset_known_run
	@mkdir -p $(2)
	$(SIM_RUN) $(SIM_TOP) sardinella_reset_known_tb tests/reset_known.sv $(1) $(SIM_MACROS) $(SIM_CELLS) \
	  > $(2)/sim.log 2>&1 || { grep -v -i warning $(2)/sim.log | tail -16; exit 1; }
	@grep -v -i warning $(2)/sim.log | tail -2
endef

# The RTL and the placed netlist both run, and either can fail the target.
reset_known: $(NETLIST)
	@status=0; \
	echo "RTL:"; $(MAKE) --no-print-directory -s reset_known_case \
	  CASE_FILES="$(RTL_FILES)" CASE_DIR=$(VERIFY_DIR)/reset_known/rtl || status=1; \
	echo "netlist:"; $(MAKE) --no-print-directory -s reset_known_case \
	  CASE_FILES="$(NETLIST)" CASE_DIR=$(VERIFY_DIR)/reset_known/netlist || status=1; \
	exit $$status

# Each case is a sed script for the RTL file of the same name, and the RTL
# run must then fail.
RESET_KNOWN_CASES := $(wildcard tests/cases/reset_known/*.sed)

reset_known_cases:
	@test -n "$(RESET_KNOWN_CASES)" || { echo "tests/cases/reset_known holds no case"; exit 1; }
	@for case in $(RESET_KNOWN_CASES); do \
	  name=$$(basename $$case .sed); \
	  folder=$(VERIFY_DIR)/reset_known_cases/$$name; \
	  mkdir -p $$folder; \
	  edited=$$folder/$$name.sv; \
	  sed -f $$case rtl/$$name.sv > $$edited || exit 1; \
	  if cmp -s rtl/$$name.sv $$edited; then echo "$$case: the edit changes nothing"; exit 1; fi; \
	  files=$$(echo "$(RTL_FILES)" | sed "s|rtl/$$name.sv|$$edited|"); \
	  if $(MAKE) --no-print-directory -s reset_known_case CASE_FILES="$$files" CASE_DIR=$$folder \
	       > $$folder/check.log 2>&1; then \
	    echo "$$case: the reset check passed, but must fail"; exit 1; \
	  fi; \
	  grep -q 'RESET KNOWN FAIL' $$folder/check.log \
	    || { tail -5 $$folder/check.log; echo "$$case: the reset check stopped short"; exit 1; }; \
	  grep -E 'unknown at' $$folder/check.log; \
	  echo "$$case: the reset check fails, as it must"; \
	done

.PHONY: reset_known_case
reset_known_case:
	$(call reset_known_run,$(CASE_FILES),$(CASE_DIR))

# ----------------------------------------------------------------------------
# Output FIFO with word clock gates
# ----------------------------------------------------------------------------

FIFO_FILES := rtl/sardinella_async_fifo.sv rtl/sardinella_fifo_clear.sv rtl/sardinella_gray_counter.sv \
              rtl/sardinella_sync.sv rtl/sardinella_clock_gate.sv

# $(1) design files, $(2) output folder
define fifo_bench_run
	@mkdir -p $(2)
	$(SIM_RUN) $(SIM_TOP) sardinella_fifo_tb tests/fifo_bench.sv $(1) $(SIM_CELLS) \
	  > $(2)/sim.log 2>&1 || { grep -v -i warning $(2)/sim.log | tail -16; exit 1; }
	@grep -q '^FIFO BENCH PASS' $(2)/sim.log || { tail -16 $(2)/sim.log; exit 1; }
	@grep -v -i warning $(2)/sim.log | grep -E 'open|^full|^clears|^first word|^FIFO BENCH'
endef

fifo_bench:
	$(call fifo_bench_run,$(FIFO_FILES),$(VERIFY_DIR)/fifo_bench)

# Each case is a sed script for the RTL file named before its first dot,
# and the bench must then fail with its own summary line. A compile error or
# a crash does not count.
FIFO_BENCH_CASES := $(wildcard tests/cases/fifo_bench/*.sed)

fifo_bench_cases:
	@test -n "$(FIFO_BENCH_CASES)" || { echo "tests/cases/fifo_bench holds no case"; exit 1; }
	@for case in $(FIFO_BENCH_CASES); do \
	  name=$$(basename $$case .sed); \
	  file=$${name%%.*}; \
	  folder=$(VERIFY_DIR)/fifo_bench_cases/$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  edited=$$folder/$$file.sv; \
	  sed -f $$case rtl/$$file.sv > $$edited || exit 1; \
	  if cmp -s rtl/$$file.sv $$edited; then echo "$$case: the edit changes nothing"; exit 1; fi; \
	  files=$$(echo "$(FIFO_FILES)" | sed "s|rtl/$$file.sv|$$edited|"); \
	  if $(MAKE) --no-print-directory -s fifo_bench_case CASE_FILES="$$files" CASE_DIR=$$folder \
	       > $$folder/check.log 2>&1; then \
	    echo "$$case: the bench passed, but must fail"; exit 1; \
	  fi; \
	  grep -q '^FIFO BENCH FAIL' $$folder/sim.log \
	    || { tail -5 $$folder/check.log; echo "$$case: the bench stopped short"; exit 1; }; \
	  grep -m 3 -E ' at [0-9.]+ ns$$' $$folder/sim.log; \
	  grep '^FIFO BENCH FAIL' $$folder/sim.log; \
	  echo "$$case: the bench fails, as it must"; \
	done

.PHONY: fifo_bench_case
fifo_bench_case:
	$(call fifo_bench_run,$(CASE_FILES),$(CASE_DIR))

# ----------------------------------------------------------------------------
# FIFO write reset at a write clock edge
# ----------------------------------------------------------------------------

# Both buffer sizes of the block run side by side in one bench.
# $(1) design files, $(2) output folder
define fifo_tear_run
	@mkdir -p $(2)
	$(SIM_RUN) $(SIM_TOP) sardinella_fifo_tear_tb tests/fifo_tear_bench.sv $(1) $(SIM_CELLS) \
	  > $(2)/sim.log 2>&1 || { grep -v -i warning $(2)/sim.log | tail -24; exit 1; }
	@grep -q '^FIFO TEAR BENCH PASS' $(2)/sim.log || { tail -24 $(2)/sim.log; exit 1; }
	@grep -v -i warning $(2)/sim.log | grep -E '^(input|output) buffer|^FIFO TEAR BENCH'
endef

fifo_tear_bench:
	$(call fifo_tear_run,$(FIFO_FILES),$(VERIFY_DIR)/fifo_tear_bench)

# Each case is a sed script for the RTL file named before its first dot,
# and the bench must then fail with its own summary line.
FIFO_TEAR_CASES := $(wildcard tests/cases/fifo_tear_bench/*.sed)

fifo_tear_bench_cases:
	@test -n "$(FIFO_TEAR_CASES)" || { echo "tests/cases/fifo_tear_bench holds no case"; exit 1; }
	@for case in $(FIFO_TEAR_CASES); do \
	  name=$$(basename $$case .sed); \
	  file=$${name%%.*}; \
	  folder=$(VERIFY_DIR)/fifo_tear_bench_cases/$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  edited=$$folder/$$file.sv; \
	  sed -f $$case rtl/$$file.sv > $$edited || exit 1; \
	  if cmp -s rtl/$$file.sv $$edited; then echo "$$case: the edit changes nothing"; exit 1; fi; \
	  files=$$(echo "$(FIFO_FILES)" | sed "s|rtl/$$file.sv|$$edited|"); \
	  if $(MAKE) --no-print-directory -s fifo_tear_bench_case CASE_FILES="$$files" CASE_DIR=$$folder \
	       > $$folder/check.log 2>&1; then \
	    echo "$$case: the bench passed, but must fail"; exit 1; \
	  fi; \
	  grep -q '^FIFO TEAR BENCH FAIL' $$folder/sim.log \
	    || { tail -5 $$folder/check.log; echo "$$case: the bench stopped short"; exit 1; }; \
	  grep '^FIFO TEAR BENCH FAIL' $$folder/sim.log; \
	  echo "$$case: the bench fails, as it must"; \
	done

.PHONY: fifo_tear_bench_case
fifo_tear_bench_case:
	$(call fifo_tear_run,$(CASE_FILES),$(CASE_DIR))

# ----------------------------------------------------------------------------
# Output port around resets and stalls
# ----------------------------------------------------------------------------

PORT_BENCH_CHECKS := output_reset padded_flag padded_header padded_paid end_stall
PORT_BENCH_PATHS  := 2 1

# Every check runs alone in each build, so that one failure hides no other.
# The design's own assertions never reach the bench, so a run passes only
# when the simulator exits 0 as well as printing the pass line. Otherwise
# the failure line is added to the log, after any pass line of the bench.
# $(1) design files, $(2) output folder, $(3) builds, $(4) checks
define port_bench_run
	@status=0; \
	for paths in $(3); do \
	  for check in $(4); do \
	    folder=$(2)/paths$$paths/$$check; \
	    log=$$folder/sim.log; \
	    mkdir -p $$folder; \
	    $(SIM_RUN) +define+PORT_BENCH_PATHS=$$paths $(SIM_TOP) sardinella_port_tb +check=$$check \
	      tests/port_bench.sv $(1) $(SIM_MACROS) $(SIM_CELLS) > $$log 2>&1; \
	    code=$$?; \
	    if [ $$code = 0 ] && grep -q '^PORT BENCH PASS' $$log; then \
	      grep '^PORT BENCH PASS' $$log; \
	      continue; \
	    fi; \
	    status=1; \
	    if grep -q '^PORT BENCH' $$log; then \
	      grep -i error $$log | grep -v -e "^$$check:" -e '^PORT BENCH' | head -4; \
	    fi; \
	    if grep -q '^PORT BENCH FAIL' $$log; then \
	      grep '^PORT BENCH FAIL' $$log; \
	    elif grep -q '^PORT BENCH PASS' $$log; then \
	      echo "PORT BENCH FAIL: $$check (FFT_PATHS=$$paths): the design reported an error (exit $$code)" \
	        | tee -a $$log; \
	    else \
	      grep -v -i warning $$log | tail -8; \
	      echo "PORT BENCH FAIL: $$check (FFT_PATHS=$$paths): the run stopped short (exit $$code)" \
	        | tee -a $$log; \
	    fi; \
	  done; \
	done; \
	exit $$status
endef

# While eco/ holds a patch, the release's RTL is rtl/ with the patches, so
# the bench and its cases run on a patched copy.
PORT_ECO_DIR   = $(VERIFY_DIR)/port_eco
PORT_RTL_DIR   = $(if $(ECO_PATCHES),$(PORT_ECO_DIR)/source/rtl,rtl)
PORT_RTL_FILES = $(if $(ECO_PATCHES),$(addprefix $(PORT_ECO_DIR)/source/,$(RTL_FILES)),$(RTL_FILES))

.PHONY: port_source
port_source:
	$(if $(ECO_PATCHES),$(MAKE) --no-print-directory eco_source ECO_DIR=$(PORT_ECO_DIR),@echo "eco/ holds no patch, so the port bench runs on rtl/")

port_bench: port_source
	$(call port_bench_run,$(PORT_RTL_FILES),$(VERIFY_DIR)/port_bench,$(PORT_BENCH_PATHS),$(PORT_BENCH_CHECKS))

# Each case is a sed script for the RTL file named before its first dot,
# and the check named after it must then fail with its own line, in the
# two-path build.
PORT_BENCH_CASES := $(wildcard tests/cases/port_bench/*.sed)

port_bench_cases: port_source
	@test -n "$(PORT_BENCH_CASES)" || { echo "tests/cases/port_bench holds no case"; exit 1; }
	@for case in $(PORT_BENCH_CASES); do \
	  name=$$(basename $$case .sed); \
	  file=$${name%%.*}; \
	  check=$${name#*.}; \
	  folder=$(VERIFY_DIR)/port_bench_cases/$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  edited=$$folder/$$file.sv; \
	  sed -f $$case $(PORT_RTL_DIR)/$$file.sv > $$edited || exit 1; \
	  if cmp -s $(PORT_RTL_DIR)/$$file.sv $$edited; then echo "$$case: the edit changes nothing"; exit 1; fi; \
	  files=$$(echo "$(PORT_RTL_FILES)" | sed "s|$(PORT_RTL_DIR)/$$file.sv|$$edited|"); \
	  if $(MAKE) --no-print-directory -s port_bench_case CASE_FILES="$$files" CASE_DIR=$$folder \
	       CASE_CHECK=$$check > $$folder/check.log 2>&1; then \
	    echo "$$case: the bench passed, but must fail"; exit 1; \
	  fi; \
	  grep -q "^PORT BENCH FAIL: $$check " $$folder/check.log \
	    || { tail -5 $$folder/check.log; echo "$$case: the bench stopped short"; exit 1; }; \
	  grep "^PORT BENCH FAIL" $$folder/check.log; \
	  echo "$$case: the bench fails, as it must"; \
	done

.PHONY: port_bench_case
port_bench_case:
	$(call port_bench_run,$(CASE_FILES),$(CASE_DIR),2,$(CASE_CHECK))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Everything is built anew under build/ci, and the first failure stops the
# run. A partial or open verdict of the sign-off command passes. An ECO's
# testbench and mutants run beside the function checks, on the patched copy
# of the RTL and testbench, while eco/ holds a patch.
CI_DIR := build/ci
CI_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(CI_DIR)/flow VERIFY_DIR=$(CI_DIR)/verify

tool_check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "$$command is not on PATH"; exit 1; }; \
	done

ci: tool_check
	rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "== function at $$(date +%T)"
	@if [ -n "$(ECO_PATCHES)" ]; then \
	  $(MAKE) --no-print-directory eco_source ECO_DIR=$(CI_DIR)/eco || exit 1; \
	  $(SIGNOFF_RUN) $(ECO_CONFIG) -D source=$(CI_DIR)/eco/source --only design,bench,mutants \
	    --out $(CI_DIR)/eco_function > $(CI_DIR)/eco_function.log 2>&1 & eco=$$!; \
	else \
	  echo "eco/ holds no patch, so no ECO runs beside the function checks"; eco=; \
	fi; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function; \
	status=$$?; eco_status=0; \
	if [ -n "$$eco" ]; then \
	  wait $$eco; eco_status=$$?; echo "== ECO function at $$(date +%T)"; cat $(CI_DIR)/eco_function.log; \
	fi; \
	test $$status = 0 && test $$eco_status = 0
	@echo "== output FIFO at $$(date +%T)"
	$(CI_MAKE) fifo_bench
	$(CI_MAKE) fifo_bench_cases
	$(CI_MAKE) fifo_tear_bench
	$(CI_MAKE) fifo_tear_bench_cases
	@echo "== output port at $$(date +%T)"
	$(CI_MAKE) port_bench
	$(CI_MAKE) port_bench_cases
	@echo "== flow through placement at $$(date +%T)"
	$(CI_MAKE) place
	@echo "== equivalence at $$(date +%T)"
	$(CI_MAKE) equiv
	@echo "== early sign-off at $$(date +%T)"
	$(CI_MAKE) $(addprefix $(CI_DIR)/flow/views/,$(notdir $(KIT_SRAM_LEFS)))
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(CI_DIR)/flow/detail_place.def -D views=$(CI_DIR)/flow/views --out $(CI_DIR)/early
	@echo "== floorplan check at $$(date +%T)"
	$(CI_MAKE) check
	$(CI_MAKE) check_cases
	@echo "== passed at $$(date +%T)"

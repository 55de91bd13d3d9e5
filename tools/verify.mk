# ============================================================================
# verify.mk  Command lines of the equivalence check and simulations
# ============================================================================

VERIFY_THREADS ?= 4

# ----------------------------------------------------------------------------
# Netlist of a placed DEF
# ----------------------------------------------------------------------------

NETLIST_RUN = $(PNR) -exit -no_splash -threads $(VERIFY_THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference is the RTL in word-level cells. scan_out stays: the chain
# ends pass an AND with scan_en, so they are low in functional mode, as the
# RTL ties them.
REFERENCE_RUN = gatesyn ref --threads $(VERIFY_THREADS) --top $(DESIGN_NAME) \
                $(foreach liberty,$(KIT_LIB_SLOW) $(SRAM_VIEWS),--lib $(liberty))

# $(1) reference file, with its list of black boxes and findings beside it
define reference_write
	$(REFERENCE_RUN) --findings $(dir $(1))findings.txt -o $(1).tmp $(RTL_FILES) \
	  > $(dir $(1))reference.log 2>&1 || { tail -20 $(dir $(1))reference.log; exit 1; }
	mv $(1).tmp.boxes $(1).boxes
	mv $(1).tmp $(1)
endef

# Synthesis leaves its inner stages beside the netlist. They guide the
# proof, which found no answer in five minutes without them.
SYNTH_STAGES   = $(dir $(SYNTH_NETLIST))stages

EQUIV         := eqcheck
EQUIV_JOB     := tools/eqcheck_job.yaml
EQUIV_BUDGET  := 1200
EQUIV_CLOCKS   = $(shell python3 -c "import json; print(', '.join(c['port'] for c in json.load(open('design.json'))['clocks']))")
EQUIV_LIBERTY  = $(subst $(space),$(comma) ,$(foreach liberty,$(KIT_LIB_SLOW) $(SRAM_VIEWS),'in/views/$(notdir $(liberty))'))

space := $(subst ,, )
comma := ,

# $(1) working folder, whose in/ holds reference.v and netlist.v. The checker
# refuses a path through a link and inputs in its working folder, so it runs
# in the real folder with every input copied one folder below.
define equiv_check
	rm -rf $(1)/in/stages $(1)/in/views
	cp -r $(SYNTH_STAGES) $(1)/in/stages
	mkdir -p $(1)/in/views
	cp $(KIT_LIB_SLOW) $(SRAM_VIEWS) $(1)/in/views/
	sed -e 's|@TOP@|$(DESIGN_NAME)|' \
	    -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' \
	    -e 's|@THREADS@|$(VERIFY_THREADS)|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    $(EQUIV_JOB) > $(1)/job.yaml
	cd "$$(realpath $(1))" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log | cut -c1-400; exit $$status; }
endef

# $(1) working folder of a failed check. A test case counts only when the
# checker found a difference and left its witness in the report. An
# undecided end (exit 2) or a refused input has none.
EQUIV_WITNESS = import json, sys; report = json.load(open(sys.argv[1])); \
                found = report['exit_code'] == 1 and len(report['comparison']['differences']) > 0; \
                print(report['why']); sys.exit(0 if found else 1)

equiv_refuted = grep -o 'Verdict: NOT-EQUIVALENT.*' $(1)/run.log && python3 -c "$(EQUIV_WITNESS)" $(1)/report.json

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Every run is in four states. Netlists run on the kit's functional cell
# models with no delays, and the RTL needs them for its clock muxes and gates.
SIM_SEED    ?= 1
KIT_VERILOG  = $(KIT_REF)/sky130_fd_sc_hd/verilog
SIM_RUN      = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --seed $(SIM_SEED) \
               -DFUNCTIONAL -DUNIT_DELAY= -nospecify
SIM_CELLS    = -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SIM_TOP     := --top
SIM_INCLUDE := +incdir+

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_RUN  = signoff run -j $(VERIFY_THREADS)

# ----------------------------------------------------------------------------
# Commands that CI needs on the machine
# ----------------------------------------------------------------------------

# None of these comes from a package registry, so a machine without one
# cannot run CI.
TOOL_COMMANDS := $(SYNTH) $(PNR) $(OPENROAD) $(EQUIV) poppy signoff verilator yosys

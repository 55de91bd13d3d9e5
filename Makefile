# ============================================================================
# Makefile  Synthesis and layout of sardinella_epic
# ============================================================================

include tools/tools.mk
include flow/config.mk

FLOW_DIR  ?= build/flow
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

export THREADS
export FLOW_DIR
export RTL_FILES

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place pictures check check_cases clean FORCE

all: place

# ----------------------------------------------------------------------------
# Stage checksums
# ----------------------------------------------------------------------------

# A stage runs again only when the checksum of its inputs, scripts and
# settings changes. The sum file keeps its date while the content holds, so
# make compares contents through it.
# $(1) stage, $(2) input files, $(3) setting prefixes
define checksum
$(FLOW_DIR)/$(1).sum: FORCE $(2)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ sha256sum $(2); \
	   printf '%s\n' $(foreach name,$(sort $(filter $(3),$(.VARIABLES))),'$(name)=$(subst ','"'"',$($(name)))'); \
	 } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------

# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets
# at the slow corner. The copies drop that limit; the constraints set one.
SRAM_VIEWS := $(addprefix $(FLOW_DIR)/views/,$(notdir $(KIT_SRAM_LIBS)))

$(FLOW_DIR)/views/%.lib: $(KIT_REF)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

export SRAM_VIEWS

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_NAME).v
SYNTH_INPUTS  := $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SRAM_VIEWS)

$(eval $(call checksum,synth,$(SYNTH_INPUTS),KIT_% SYNTH_% DESIGN_NAME))

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.sum
	@mkdir -p $(@D)
	SYNTH_LIBS="$(KIT_LIB_SLOW) $(SRAM_VIEWS)" SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(FLOW_DIR)/reports/synth \
	  $(SYNTH_RUN) > $(FLOW_DIR)/logs/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/synth.log; exit 1; }
	mv $@.tmp $@

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the DEF of the one before and writes its own.
STAGES := floorplan power_grid scan_swap global_place scan_stitch detail_place

stage_def = $(FLOW_DIR)/$(1).def
previous_floorplan    := $(SYNTH_NETLIST)
previous_power_grid   := $(call stage_def,floorplan)
previous_scan_swap    := $(call stage_def,power_grid)
previous_global_place := $(call stage_def,scan_swap)
previous_scan_stitch  := $(call stage_def,global_place)
previous_detail_place := $(call stage_def,scan_stitch)

LAYOUT_COMMON := flow/common.tcl tools/tools.mk $(PLACE_SDC) $(SRAM_VIEWS)

# $(1) stage
define layout_stage
$$(eval $$(call checksum,$(1),$$(previous_$(1)) flow/$(1).tcl $$(LAYOUT_COMMON),KIT_% FP_% PDN_% SCAN_% PLACE_% DESIGN_NAME))

$(call stage_def,$(1)): $(FLOW_DIR)/$(1).sum
	STAGE=$(1) IN_FILE=$$(previous_$(1)) OUT_DEF=$$@.tmp \
	  $$(PNR_RUN) -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

floorplan: $(call stage_def,power_grid)
	@cat $(FLOW_DIR)/reports/floorplan.txt

place: $(call stage_def,detail_place)
	@cat $(FLOW_DIR)/reports/timing.txt

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

PICTURES := $(FLOW_DIR)/pictures/power_grid.png $(FLOW_DIR)/pictures/detail_place.png

$(FLOW_DIR)/pictures/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl > $(FLOW_DIR)/logs/picture_$*.log 2>&1

pictures: $(PICTURES)

# The placed design against the floorplan and scan targets. CHECK_CASE names
# an edit from tests/cases that the check must catch.
CHECK_CASE ?=
export CHECK_CASE

check: $(call stage_def,detail_place)
	CHECK_DEF=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Every case in tests/cases must make the check fail.
CHECK_CASES := $(wildcard tests/cases/*.tcl)

check_cases: $(call stage_def,detail_place)
	@for case in $(CHECK_CASES); do \
	  log=$(FLOW_DIR)/logs/check_$$(basename $$case .tcl).log; \
	  if CHECK_DEF=$< CHECK_CASE=$$case $(OPENROAD_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed, but must fail"; exit 1; \
	  fi; \
	  grep -q 'checks failed' $$log || { tail -5 $$log; echo "$$case: the check stopped short"; exit 1; }; \
	  grep '^FAIL' $$log; echo "$$case: the check fails, as it must"; \
	done

clean:
	rm -rf $(FLOW_DIR)

# ============================================================================
# eco.mk  ECO on a base release's routed database
# ============================================================================

# An ECO takes every patch (*.patch) in ECO_PATCH_DIR and builds in ECO_DIR,
# with ECO_CONFIG as its sign-off configuration. ECO_SPARES picks the path:
#
#   ECO_SPARES=        a new cell may be added in freed fill sites, and the
#                      release's finish stage fills the layout again
#   ECO_SPARES=1       the default, metal only: the patch is built from the
#                      base's spare cells (SPARE_MIX) and existing nets, no
#                      cell is added, removed or moved, and fill stays as the
#                      base has it; a new register takes a spare flop of its
#                      area, on the nearest leaf of its clock tree and its
#                      reset net, and a change that no spare can carry stops
#                      with an error
#
# The spare path routes its nets again within ECO_SPARE_LAYERS.
ECO_DIR          ?= $(patsubst %/,%,$(dir $(FLOW_DIR)))/eco
ECO_PATCH_DIR    ?= eco
ECO_SOURCE       := $(ECO_DIR)/source
ECO_PATCHES      := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_CONFIG       ?= $(SIGNOFF_CONFIG:.toml=_eco.toml)
ECO_DESIGN       := $(ECO_SOURCE)/design.json
ECO_SPARES       ?= 1
ECO_SPARE_LAYERS ?= met1-met3

export ECO_SPARES ECO_SPARE_LAYERS

.PHONY: eco_source eco_synth eco eco_signoff eco_trials eco_change_report

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

# The frozen RTL, model and testbench stay as they are. A copy of rtl/ and
# tb/ takes every patch in ECO_PATCH_DIR, and its design file names the
# copies.
$(ECO_DESIGN): design.json $(wildcard rtl/*.sv tb/*.sv tb/macros/*) $(ECO_PATCHES) eco/design_copy.py
	@test -n "$(ECO_PATCHES)" || { echo "$(ECO_PATCH_DIR) holds no patch"; exit 1; }
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 eco/design_copy.py design.json $(ECO_SOURCE) > $@.tmp
	mv $@.tmp $@

eco_source: $(ECO_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same script and settings as the base release, in a flow folder of its
# own.
ECO_FLOW    := $(ECO_DIR)/flow
ECO_RTL     := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_FLOW)/synth/$(DESIGN_NAME).v
ECO_MAKE     = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

eco_synth: $(ECO_DESIGN)
	$(ECO_MAKE) synth

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO's layout stages run in a make of their own on the ECO's flow
# folder, with the base release's flow folder as the base. The patch stage
# checks antennas itself, and the release's own finish stage, GDS merge and
# views follow it. On the spare path the finish stage keeps the base's fill,
# because filling again could move it.
ECO_LAYOUT_MAKE = $(ECO_MAKE) ECO_DIR=$(ECO_DIR) ECO_BASE=$(FLOW_DIR) previous_finish=$(ECO_FLOW)/patch.odb \
                  $(if $(ECO_SPARES),script_finish=eco/spare_finish.tcl)

# Fill cells in a new cell's row this close to it, in um, make way for it.
export ECO_FILL_WINDOW := 5

# The base's netlist and routed DEF are all that the ECO reads of its views.
eco: $(FINAL_DEF) $(FLOW_DIR)/final/$(DESIGN_NAME).v $(ECO_DESIGN)
	$(ECO_LAYOUT_MAKE) gds views

ifdef ECO_BASE

ECO_FIND_INPUTS := $(ECO_BASE)/final/$(DESIGN_NAME).v $(SYNTH_NETLIST) eco/find_patch.py $(SRAM_VIEWS)

$(eval $(call checksum,find_patch,$(ECO_FIND_INPUTS),KIT_% SPARE_% FP_REGION_% ECO_SPARES DESIGN_NAME))

# Region members by area, as the spares were placed (iw=u_parser.*)
ECO_AREAS := $(foreach area,$(SPARE_REGIONS),$(addprefix $(area)=,$(FP_REGION_$(shell echo $(area) | tr a-z A-Z))))

$(FLOW_DIR)/patch/patch.tcl: $(FLOW_DIR)/find_patch.sum
	@mkdir -p $(@D) $(FLOW_DIR)/reports
	python3 eco/find_patch.py --base $(ECO_BASE)/final/$(DESIGN_NAME).v --patched $(SYNTH_NETLIST) \
	  --liberty $(KIT_LIB_SLOW) $(SRAM_VIEWS) --hold scan_en=0 test_mode=0 --dont-use $(KIT_DONT_USE) \
	  $(if $(ECO_SPARES),--spares $(SPARE_MIX) --spare-prefix $(SPARE_PREFIX) --areas $(foreach entry,$(ECO_AREAS),'$(entry)') --ungated $(SPARE_UNGATED)) \
	  --patch $@.tmp --report $(FLOW_DIR)/reports/patch_estimate.txt
	mv $@.tmp $@

# The spare path starts from the base's DEF, because the other nets' wires
# that it holds as special wires while it routes cannot be so copied in a
# session that read the database.
ECO_PATCH_FROM   := $(ECO_BASE)/finish.$(if $(ECO_SPARES),def,odb)
ECO_PATCH_INPUTS := $(ECO_PATCH_FROM) $(ECO_BASE)/global_route.guide $(FLOW_DIR)/patch/patch.tcl \
                    eco/patch_layout.tcl flow/antenna_check.tcl $(ROUTE_COMMON)

$(eval $(call checksum,patch,$(ECO_PATCH_INPUTS),KIT_% PLACE_% SPARE_% TRUNK_% CTS_% ROUTE_% ECO_% DESIGN_NAME))

$(FLOW_DIR)/patch.def: $(FLOW_DIR)/patch.sum
	STAGE=patch IN_FILE=$(ECO_PATCH_FROM) OUT_DEF=$@.tmp OUT_DB=$(FLOW_DIR)/patch.odb.tmp \
	  ECO_PATCH=$(FLOW_DIR)/patch/patch.tcl ECO_GUIDES=$(ECO_BASE)/global_route.guide \
	  $(PNR_RUN) -log $(FLOW_DIR)/logs/patch.log eco/patch_layout.tcl > /dev/null 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/patch.log; exit 1; }
	mv $(FLOW_DIR)/patch.odb.tmp $(FLOW_DIR)/patch.odb
	mv $@.tmp $@

$(FLOW_DIR)/patch.odb: $(FLOW_DIR)/patch.def

endif

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The ECO's own configuration, and the project's checks on its layout, run
# after the base release's in make signoff. Every make call on the ECO's
# layout carries the stage overrides, so that none can rebuild its flow
# folder from the start. ECO_SIGNOFF_ONLY limits make eco_signoff to some
# checks. The patched copy of the sources is made again first, since the
# bench reads it and a patch may have changed since the layout was built.
ECO_FINAL_DEF    := $(ECO_FLOW)/final/$(DESIGN_NAME).def
ECO_SIGNOFF_OUT   = $(ECO_DIR)/signoff
ECO_SIGNOFF_VARS  = -D views=$(ECO_FLOW)/views -D source=$(ECO_SOURCE) -D netlist=$(ECO_NETLIST) \
                    -D base=$(FINAL_DEF) -D layout=$(ECO_FINAL_DEF) -D stream=$(ECO_FLOW)/final/$(DESIGN_NAME).gds
ECO_CHECK_MAKE    = $(ECO_LAYOUT_MAKE) VERIFY_DIR=$(ECO_DIR)/verify
ECO_SIGNOFF_ONLY ?=

eco_signoff: $(ECO_DESIGN)
	$(SIGNOFF_RUN) $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) \
	  $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Trials of the spare path
# ----------------------------------------------------------------------------

# Each folder tests/cases/eco_trial* holds a change as patches. One with a
# sign-off configuration (*.toml) must build on the spare path and pass
# TRIAL_CHECKS of its sign-off; one with a file named failure must stop on
# the spare path with a message that contains that file's line. Each builds
# in a folder of its own in TRIAL_BUILD (beside FLOW_DIR unless given), and
# FLOW_DIR must hold a routed base, so the target stays out of CI and out of
# make signoff. Timing is among the checks, because a spare flop adds a
# clock sink and new paths through the spares' long wires.
TRIAL_CASES  := $(sort $(patsubst %/,%,$(dir $(wildcard tests/cases/eco_trial*/*.patch))))
TRIAL_CHECKS ?= frozen,equiv,timing,routing,antenna,drc,lvs
TRIAL_BUILD  ?= $(patsubst %/,%,$(dir $(FLOW_DIR)))

eco_trials:
	@if [ -n "$$CI" ]; then echo "eco_trials: not in CI, each trial needs a routed base"; exit 1; fi
	@test -f $(FLOW_DIR)/finish.odb || { echo "eco_trials: $(FLOW_DIR) holds no routed base"; exit 1; }
	@test -n "$(TRIAL_CASES)" || { echo "eco_trials: tests/cases holds no trial"; exit 1; }
	@failed=""; \
	for case in $(TRIAL_CASES); do \
	  name=$$(basename $$case); folder=$(TRIAL_BUILD)/$$name; \
	  config=$$(ls $$case/*.toml 2>/dev/null | head -1); \
	  echo "== $$name at $$(date +%T)"; \
	  if [ -n "$$config" ]; then \
	    $(MAKE) --no-print-directory eco ECO_SPARES=1 ECO_PATCH_DIR=$$case ECO_DIR=$$folder \
	      && $(MAKE) --no-print-directory eco_signoff ECO_SPARES=1 ECO_PATCH_DIR=$$case ECO_DIR=$$folder \
	           ECO_CONFIG=$$config ECO_SIGNOFF_ONLY=$(TRIAL_CHECKS) ECO_SIGNOFF_OUT=$${folder}_signoff \
	      && echo "$$case: built on spares and passed $(TRIAL_CHECKS)" \
	      || { echo "$$case: failed, but must pass"; failed="$$failed $$name"; }; \
	  elif [ -f $$case/failure ]; then \
	    mkdir -p $$folder; \
	    if $(MAKE) --no-print-directory eco ECO_SPARES=1 ECO_PATCH_DIR=$$case ECO_DIR=$$folder > $$folder/eco.log 2>&1; then \
	      echo "$$case: the spare path passed, but must fail"; failed="$$failed $$name"; \
	    elif grep -F -f $$case/failure $$folder/eco.log; then \
	      echo "$$case: the spare path stops, as it must"; \
	    else \
	      tail -5 $$folder/eco.log; echo "$$case: the spare path failed without the expected message"; \
	      failed="$$failed $$name"; \
	    fi; \
	  else \
	    echo "$$case: neither a sign-off configuration nor a failure line"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco_trials: failed:$$failed"; exit 1; fi; \
	echo "eco_trials: every trial behaved as expected"

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------

# The changed endpoints' setup slack at the slow corner and hold slack at
# the fast one, on the base's layout and the ECO's, each from its own
# extracted parasitics, and the length and layers of every rerouted net.
CHANGE_CORNERS := ss_100C_1v60 ff_n40C_1v95
CHANGE_SDC     := constraints/$(DESIGN_NAME)_func.sdc

eco_change_report:
	@test -f $(ECO_FLOW)/reports/patch.txt || { echo "eco_change_report: $(ECO_FLOW) holds no patched layout"; exit 1; }
	@endpoints=$$(awk '/^endpoints changed/ {keep = 1; next} keep && /^  / {print $$1; next} {keep = 0}' \
	   $(ECO_FLOW)/reports/patch_estimate.txt); \
	nets=$$(awk '$$1 == "routed" && $$2 == "again" {print $$3}' $(ECO_FLOW)/reports/patch.txt); \
	test -n "$$endpoints" && test -n "$$nets" || { echo "eco_change_report: no endpoint or net in the patch reports"; exit 1; }; \
	failed=""; \
	for side in base eco; do \
	  folder=$$(if [ $$side = base ]; then echo $(FLOW_DIR); else echo $(ECO_FLOW); fi); \
	  for corner in $(CHANGE_CORNERS); do \
	    STAGE=change IN_FILE=$$folder/finish.odb VIEW_CORNER=$$corner CHANGE_SPEF=$$folder/final/$(DESIGN_NAME)_$$corner.spef \
	      CHANGE_SDC=$(CHANGE_SDC) CHANGE_ENDPOINTS="$$endpoints" CHANGE_NETS="$$nets" \
	      CHANGE_REPORT=$(ECO_DIR)/change_$${side}_$$corner.txt \
	      $(PNR_RUN) -log $(ECO_DIR)/change_$${side}_$$corner.log eco/change_report.tcl > /dev/null 2>&1 \
	      || { tail -5 $(ECO_DIR)/change_$${side}_$$corner.log; failed="$$failed $${side}_$$corner"; continue; }; \
	    sed "s/^/$$side  /" $(ECO_DIR)/change_$${side}_$$corner.txt; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "eco_change_report: failed:$$failed"; exit 1; fi

# ============================================================================
# eco.mk  ECO on a base release's routed database
# ============================================================================

ECO_DIR     ?= $(patsubst %/,%,$(dir $(FLOW_DIR)))/eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG  ?= signoff/$(DESIGN_NAME)_eco.toml
ECO_DESIGN  := $(ECO_SOURCE)/design.json

.PHONY: eco_source eco_synth eco

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

# The frozen RTL, model and testbench stay as they are. A copy of rtl/ and
# tb/ takes every patch in eco/, and its design file names the copies.
$(ECO_DESIGN): design.json $(wildcard rtl/*.sv tb/*.sv tb/macros/*) $(ECO_PATCHES) eco/design_copy.py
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

# The same script and settings as release 1.0, in a flow folder of its own.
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
# folder, with release 1.0's flow folder as the base. The patch stage
# checks antennas itself, and the release's own finish stage, GDS merge
# and views follow it unchanged.
ECO_LAYOUT_MAKE = $(ECO_MAKE) ECO_DIR=$(ECO_DIR) ECO_BASE=$(FLOW_DIR) previous_finish=$(ECO_FLOW)/patch.odb

# Fill cells in a new cell's row this close to it, in um, make way for it.
export ECO_FILL_WINDOW := 5

eco: gds views $(ECO_DESIGN)
	$(ECO_LAYOUT_MAKE) gds views

ifdef ECO_BASE

ECO_FIND_INPUTS := $(ECO_BASE)/final/$(DESIGN_NAME).v $(SYNTH_NETLIST) eco/find_patch.py $(SRAM_VIEWS)

$(eval $(call checksum,find_patch,$(ECO_FIND_INPUTS),KIT_% DESIGN_NAME))

$(FLOW_DIR)/patch/patch.tcl: $(FLOW_DIR)/find_patch.sum
	@mkdir -p $(@D) $(FLOW_DIR)/reports
	python3 eco/find_patch.py --base $(ECO_BASE)/final/$(DESIGN_NAME).v --patched $(SYNTH_NETLIST) \
	  --liberty $(KIT_LIB_SLOW) $(SRAM_VIEWS) --hold scan_en=0 test_mode=0 --dont-use $(KIT_DONT_USE) \
	  --patch $@.tmp --report $(FLOW_DIR)/reports/patch_estimate.txt
	mv $@.tmp $@

ECO_PATCH_INPUTS := $(ECO_BASE)/finish.odb $(ECO_BASE)/global_route.guide $(FLOW_DIR)/patch/patch.tcl \
                    eco/patch_layout.tcl flow/antenna_check.tcl $(ROUTE_COMMON)

$(eval $(call checksum,patch,$(ECO_PATCH_INPUTS),KIT_% PLACE_% TRUNK_% CTS_% ROUTE_% ECO_% DESIGN_NAME))

$(FLOW_DIR)/patch.def: $(FLOW_DIR)/patch.sum
	STAGE=patch IN_FILE=$(ECO_BASE)/finish.odb OUT_DEF=$@.tmp OUT_DB=$(FLOW_DIR)/patch.odb.tmp \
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
# after release 1.0's in make signoff. Every make call on the ECO's layout
# carries the stage overrides, so that none can rebuild its flow folder from
# the start.
ECO_FINAL_DEF    := $(ECO_FLOW)/final/$(DESIGN_NAME).def
ECO_SIGNOFF_OUT   = $(ECO_DIR)/signoff
ECO_SIGNOFF_VARS  = -D views=$(ECO_FLOW)/views -D source=$(ECO_SOURCE) -D netlist=$(ECO_NETLIST) \
                    -D base=$(FINAL_DEF) -D layout=$(ECO_FINAL_DEF) -D stream=$(ECO_FLOW)/final/$(DESIGN_NAME).gds
ECO_CHECK_MAKE    = $(ECO_LAYOUT_MAKE) VERIFY_DIR=$(ECO_DIR)/verify

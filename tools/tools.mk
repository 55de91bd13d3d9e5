# ============================================================================
# tools.mk  Tool binaries and command lines of the flow
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synthesis.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# The layout tool takes OpenROAD's Tcl. It stops the run on a Tcl error and
# exits non-zero, which is how every stage script reports a failed check.
PNR          := laypnr
PNR_RUN       = $(PNR) -exit -no_splash -threads $(THREADS)

# The few laypnr commands beyond OpenROAD's that the layout scripts use,
# each behind a proc of its own.
export PNR_HOOKS := tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# Pictures and layout checks
# ----------------------------------------------------------------------------

# The layout tool draws no pictures, so OpenROAD reads the saved DEF for them,
# for the floorplan check and for the antenna check of the routed layout.
OPENROAD     := openroad
OPENROAD_RUN  = $(OPENROAD) -exit -no_splash -threads $(THREADS)
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN)

# The layout tool reads antenna ratios on long upper wires low, so the
# antenna stage has OpenROAD check each round's DEF, as sign-off does.
export LAYOUT_CHECK_RUN = $(OPENROAD_RUN)

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------

KLAYOUT      := klayout
KLAYOUT_RUN   = $(KLAYOUT) -zz -r

# ============================================================================
# sardinella_epic_85_eco.toml  Sign-off of the release 2.3 ECO
# ============================================================================

include = ["signoff/sardinella_epic_85.limits.toml", "signoff/sardinella_epic.power.toml",
           "signoff/sardinella_epic.common.toml"]
name    = "sardinella_epic_85-eco"
design  = "$source/design.json"

[vars]
source  = "build/eco/source"
views   = "build/eco/flow/views"
netlist = "build/eco/flow/synth/sardinella_epic.v"
base    = "build/flow/final/sardinella_epic.def"
layout  = "build/eco/flow/final/sardinella_epic.def"
stream  = "build/eco/flow/final/sardinella_epic.gds"

[files]
synth = "$netlist"
def   = "$layout"
gds   = "$stream"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO starts from release 2.2's final layout and moves one pin to a tie
# cell's output, with no cell added, removed, resized or moved.
[frozen]
start  = "$base"
keep   = [
    "ports",        # the abstract's ports stay the base's
    "pins",         # no pin shape moves
    "pin_order",    # nor does any pin along its edge
    "outline",      # die and core stay the base's
    "clock_tree",   # no clock cell or clock net is touched
    "placement",    # no cell moves
    "base_layers",  # no cell is added, removed or resized, and fill stays
]
# The reset net lies on li1 and met1 to met3 in the base, and the patch
# routes the two nets of the estimate within met1 to met3 again, so via3 and
# every layer above it stay as they are.
layers = [
    "via3",         # no rerouted net climbs above met3
    "met4",
    "via4",
    "met5",         # only the clock trunk's arms lie here
]
reason = "the reset pin of u_output_port.header_accepted_q moves from the output reset tree to a tie cell's high output, and only those two nets are routed again"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# From the patch estimate before the layout run: one pin moved, two nets
# routed again (the reset net that it leaves and the tie net that it joins).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2

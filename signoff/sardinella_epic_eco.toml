# ============================================================================
# sardinella_epic_eco.toml  Sign-off of the release 1.3 ECO
# ============================================================================

include = ["signoff/sardinella_epic.limits.toml", "signoff/sardinella_epic.power.toml",
           "signoff/sardinella_epic.common.toml"]
name    = "sardinella_epic-eco"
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

# The ECO starts from release 1.2's final layout, and its logic changes
# through spare cells and their wires alone.
[frozen]
start  = "$base"
keep   = [
    "ports",        # the abstract's ports stay the base's
    "pins",         # no pin shape moves
    "pin_order",    # nor does any pin along its edge
    "outline",      # die and core stay the base's
    "clock_tree",   # no clock cell or clock net is touched
    "placement",    # the spares are wired where they stand
    "base_layers",  # no cell is added, removed or resized, and fill stays
]
# The seven nets of the estimate lie on li1 and met1 to met3 in the base,
# and the patch routes them within met1 to met3 again, so via3 and every
# layer above it stay as they are.
layers = [
    "via3",         # no rerouted net climbs above met3
    "met4",
    "via4",
    "met5",         # only the clock trunk's arms lie here
]
reason = "a spare xor2 and nor2 of one parser group take the reserved-beat term, and only their own nets are routed again"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# From the patch estimate before the layout run: no cell added, removed,
# resized or moved, and seven nets routed again (the two spares' inputs and
# outputs, the net that the moved pin leaves, and the group's low net).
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
max    = 7

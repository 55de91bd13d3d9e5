# ============================================================================
# sardinella_epic_eco.toml  Sign-off configuration of the release 1.1 ECO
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

# The ECO starts from release 1.0's final layout. Its logic and netlist
# change, and so do the base layers, since the patch needs a new gate.
[frozen]
start  = "$base"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "one AND gate is added for the reserved-beat change, and its pins' nets are routed again"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# From the patch estimate before the layout run: one gate added, nothing
# removed, resized or moved, and three nets routed again (the new gate's
# output and the two nets whose loads change).
[[goal]]
figure = "cells_added"
max    = 1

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
max    = 3

# ============================================================================
# sardinella_epic_85.toml  Sign-off configuration of the 85 MHz speed grade
# ============================================================================

# The grade's limits replace the block's 75 MHz limits. Ports, corners,
# macros, crossings, scan and the supply sources are the block's own.
include = ["signoff/sardinella_epic_85.limits.toml", "signoff/sardinella_epic.power.toml",
           "signoff/sardinella_epic.common.toml"]
design  = "design.json"

[vars]
views   = "build/flow/views"
netlist = "build/flow/synth/sardinella_epic.v"
layout  = "build/flow/final/sardinella_epic.def"
stream  = "build/flow/final/sardinella_epic.gds"

[files]
synth = "$netlist"
def   = "$layout"
gds   = "$stream"

# ============================================================================
# sardinella_epic.toml  Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/sardinella_epic.limits.toml", "signoff/sardinella_epic.power.toml",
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

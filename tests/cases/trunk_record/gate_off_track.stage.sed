# ============================================================================
# gate_off_track.stage.sed  The sg gate stands far below the trunk
# ============================================================================

# The gate is moved to y = 100 um, in a stage layout without wires, where
# the trunk cells are checked against the track.
/^ *- u_gate_sg\.u_cell /s/( \([0-9]*\) [0-9]* )/( \1 100000 )/

# ============================================================================
# cell_moved.record.sed  The test mux moves in the record
# ============================================================================

# The first decimal of the mux's x in the list of route cells is changed,
# which moves it by 0.5 to 0.9 um.
s/^\(u_mux_core\.u_cell  *sky130_[^ ]*  *[0-9]*\.\)[0-4]/\19/
t
s/^\(u_mux_core\.u_cell  *sky130_[^ ]*  *[0-9]*\.\)[5-9]/\10/

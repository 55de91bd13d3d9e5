# ============================================================================
# sardinella_readout.output_reset.sed  Header issued before the image ahead is sent
# ============================================================================

s|(header_pending ? ahead_sent : pixels_left)|(header_pending \|\| pixels_left)|

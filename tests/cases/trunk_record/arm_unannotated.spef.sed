# ============================================================================
# arm_unannotated.spef.sed  The east trunk arm loses its parasitics
# ============================================================================

# The name map entry is renamed, so no net of the layout takes the arm's
# parasitics and the arm is left unannotated.
s/^\(\*[0-9]* \)clk_core_trunk_east$/\1clk_core_trunk_east_old/

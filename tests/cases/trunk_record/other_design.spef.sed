# ============================================================================
# other_design.spef.sed  Parasitics that name another design
# ============================================================================

1,20s/^\*DESIGN ".*"$/*DESIGN "sardinella_epic_top"/

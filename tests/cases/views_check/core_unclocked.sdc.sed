# ============================================================================
# core_unclocked.sdc.sed  Hand-off constraints without the core clock
# ============================================================================

/^create_clock -name clk_core /d

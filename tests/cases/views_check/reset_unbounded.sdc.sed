# ============================================================================
# reset_unbounded.sdc.sed  Reset ports lose their maximum delay
# ============================================================================

/^set_max_delay .* -from \$reset_ports$/d

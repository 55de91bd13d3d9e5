# ============================================================================
# unknown_port.sdc.sed  Hand-off constraints that name a missing port
# ============================================================================

s/\[get_ports in_ready\]/[get_ports in_ready_n]/

# ============================================================================
# sardinella_position.sed  busy without its first four terms
# ============================================================================

/^ *assign busy = antenna_valid/{
N
s/= antenna_valid || lookup_valid_q || fetch_valid_q || multiply_valid_q\n *|| /= /
}

# ============================================================================
# sardinella_output_port.padded_header.sed  Padded flag paid when the header is popped
# ============================================================================

s|header_accepted_q <= out_valid && out_ready && header_shown;|header_accepted_q <= take_fifo \&\& is_header;|

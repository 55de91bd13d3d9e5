# ============================================================================
# sardinella_output_port.padded_paid.sed  Output reset clears the held acceptance
# ============================================================================

/^            header_shown <= 1'b0;$/a\
            header_accepted_q <= 1'b0;
/^            padding      <= padding_next;$/a\
            header_accepted_q <= out_valid && out_ready && header_shown;
/^    \/\/$/d
/The acceptance is held one edge for the flag/,/^$/d

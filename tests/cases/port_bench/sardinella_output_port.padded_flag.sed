# ============================================================================
# sardinella_output_port.padded_flag.sed  Output reset alone clears the padded flag
# ============================================================================

s|if (!running_q && !core_running_seen) begin|if (!running_q) begin|

# ============================================================================
# sardinella_output_port.sed  out_valid loses its reset
# ============================================================================

s|^\( *\)out_valid <= 1'b0;$|\1// out_valid keeps its power-up value|

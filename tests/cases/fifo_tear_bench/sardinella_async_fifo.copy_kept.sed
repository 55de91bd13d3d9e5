# ============================================================================
# sardinella_async_fifo.copy_kept.sed  Write reset leaves the pointer copy running
# ============================================================================

s|write_copy_en <= 1'b0;|write_copy_en <= 1'b1;|

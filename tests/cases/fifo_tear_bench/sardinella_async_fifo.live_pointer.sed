# ============================================================================
# sardinella_async_fifo.live_pointer.sed  Read side sees the live write pointer
# ============================================================================

s|\.async_in (write_gray_copy),|.async_in (write_gray),|

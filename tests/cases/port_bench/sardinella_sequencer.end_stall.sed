# ============================================================================
# sardinella_sequencer.end_stall.sed  Readout check reads the active flag
# ============================================================================

s|event_in_state(readout_start, !readout_reading)|event_in_state(readout_start, !readout_active)|

# ============================================================================
# position_busy.sby  Position unit busy against the iw gate and grid
# ============================================================================

# The base case runs through the grid clear after reset (256 cycles) into the
# first frame, so a design that fails there gives a trace from reset.
[options]
mode prove
depth 280

# Every failed assertion is listed, not only the first.
[engines]
smtbmc --keep-going yices

# read_slang takes none of the RTL's SVA, so the RTL is read without its
# assertions and the checks come from a file of their own.
[script]
read_slang --threads 4 position_busy_checks.sv
read_slang --threads 4 --ignore-assertions --top sardinella_position_busy_proof sardinella_reset_sync.sv sardinella_config.sv sardinella_parser.sv sardinella_position_multiply.sv sardinella_position.sv sardinella_sequencer.sv position_busy.sv
prep -flatten -top sardinella_position_busy_proof

# The iw flops become flops on the core clock, enabled by enable_iw. The
# gate's latch must have a plain data input for formalff to see the gate.
opt_expr -mux_undef
opt_clean
formalff -declockgate

[files]
tests/formal/position_busy_checks.sv
tests/formal/position_busy.sv
rtl/sardinella_reset_sync.sv
rtl/sardinella_config.sv
rtl/sardinella_parser.sv
rtl/sardinella_position_multiply.sv
rtl/sardinella_position.sv
rtl/sardinella_sequencer.sv

# ============================================================================
# sardinella_epic.toml  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/sardinella_epic.limits.toml"
design  = "design.json"

[vars]
layout = "build/flow/final/sardinella_epic.def"

[files]
synth = "build/flow/synth/sardinella_epic.v"
def   = "$layout"
gds   = "build/flow/final/sardinella_epic.gds"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sardinella_epic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sardinella_epic_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports outside the stream budgets
# ----------------------------------------------------------------------------

# Clock, reset and test pins carry no budget, only the chip-level driver and load.
[[timing.port]]
name   = "clk_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name   = "rst_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name   = "scan_clk"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name   = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name   = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan ports in functional mode and stream ports in shift mode are not timed.
[[timing.port]]
name    = "scan_*"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name    = "in_*"
modes   = ["shift"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name    = "out_*"
modes   = ["shift"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models print every access; these keep its timing and stay quiet.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# sardinella_epic.common.toml  Modes, ports, macros, crossings and scan
# ============================================================================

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

# The kit's SRAM views limit address and mask slew to 0.04 ns, which no cell
# meets; the SDC's max_transition holds these pins instead.
[[timing.macro_pin]]
name   = ["u_table.u_sram/addr0*", "u_table.u_sram/addr1*", "u_table.u_sram/wmask0*",
          "u_grid_bank*.u_sram/addr0*", "u_grid_bank*.u_sram/addr1*", "u_grid_bank*.u_sram/wmask0*",
          "u_image_bank*.u_sram/addr0*", "u_image_bank*.u_sram/addr1*", "u_image_bank*.u_sram/wmask0*"]
reason = "the SRAM views' 0.04 ns slew limit on address and mask pins lies below any driver's output slew"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models print every access; these keep its timing and stay quiet.
# The LEF copies add an antenna gate area to every SRAM input, which the
# kit's LEFs lack, so that the antenna check sees those pins.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_in_n", "rst_out_n"]
reason = "each reset pin is asserted asynchronously and released through a two-flop synchronizer in its own domain"

# In test mode each reset comes straight from its pin, held inactive while the chains shift.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_in_n", "rst_out_n"]
reason = "test mode bypasses the reset synchronizers so that a shifted zero never resets a chain"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_rst_core.stage2_q"]
to     = ["u_output_port.u_core_reset_sync.*"]
reason = "the output port clears its padded flag only while both the core and the port are in reset, seen through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_rst_core.stage2_q", "u_rst_out.stage2_q"]
reason = "a FIFO side closes at once while the other side's domain is in reset, through a reset chain released in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_fifo.u_read_control.*", "u_input_fifo.u_write_control.*", "u_input_fifo.u_read_pointer.gray", "u_input_fifo.u_write_pointer.gray_copy", "u_output_fifo.u_read_control.*", "u_output_fifo.u_write_control.*", "u_output_fifo.u_read_pointer.gray", "u_output_fifo.u_write_pointer.gray_copy", "u_output_port.busy"]
reason = "Gray FIFO pointers, the clear handshake's closed, need and token flags and the output port's busy flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_input_fifo.g_held.words", "u_output_fifo.g_gated.*"]
reason = "FIFO words are read only at entries that the synchronized write pointer shows as written"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# sardinella_epic_shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 50.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# Shift puts scan_clk on all three clock roots, opens every regional gate
# and deselects every SRAM.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# At the 85 MHz grade no net may take longer than 0.75 ns to switch, since a
# slow edge adds its own delay to each cell that it drives. The clock nets
# stay far below this, so the one bound on the design holds the data nets.
set_max_transition 0.750 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk: scan chains
# ----------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 20.000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min  0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min  0.000 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Stream ports
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {in_valid in_type[*] in_data[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*]}]

# Every flop takes its scan input while scan_en is high, so nothing from the
# stream inputs is captured, and the stream outputs carry nothing that the
# tester compares. Both keep a bound, as asynchronous ports do.
set_max_delay 11.500 -ignore_clock_latency -from $stream_inputs
set_max_delay 11.500 -ignore_clock_latency -to $stream_outputs
# Neither has a hold relation to scan_clk.
set_false_path -hold -from $stream_inputs
set_false_path -hold -to $stream_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n rst_in_n rst_out_n}]

# In test mode each reset comes straight from its port and is held inactive
# by the tester through the shift, so the port path is bounded like a crossing.
set_max_delay 11.500 -ignore_clock_latency -from $reset_ports
# Assertion has no hold relation to scan_clk.
set_false_path -hold -from $reset_ports

# ============================================================================
# sardinella_epic_flow.sdc  Both modes in one session, for the layout flow
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 11.765 [get_ports clk_core]
create_clock -name clk_in   -period 19.531 [get_ports clk_in]
create_clock -name clk_out  -period 16.000 [get_ports clk_out]
create_clock -name scan_clk -period 50.000 [get_ports scan_clk]

set_clock_uncertainty -setup 0.353 [get_clocks clk_core]
set_clock_uncertainty -setup 0.586 [get_clocks clk_in]
set_clock_uncertainty -setup 0.480 [get_clocks clk_out]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# test_mode and scan_en stay free, so every register sees its functional
# clock and scan_clk through the root muxes. The mux passes one of them at a
# time, so paths between scan_clk and a functional clock are not timed.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_in clk_out}]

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
# clk_in: input stream
# ----------------------------------------------------------------------------

set in_inputs [get_ports {in_valid in_type[*] in_data[*]}]
set outside [at_mean_arrival clk_in]
set_input_delay  {*}$outside -max 8.800 $in_inputs
set_input_delay  {*}$outside -min 0.000 $in_inputs
set_output_delay {*}$outside -max 6.400 [get_ports in_ready]
set_output_delay {*}$outside -min 0.000 [get_ports in_ready]

# ----------------------------------------------------------------------------
# clk_out: output stream
# ----------------------------------------------------------------------------

set out_outputs [get_ports {out_valid out_data[*]}]
set outside [at_mean_arrival clk_out]
set_input_delay  {*}$outside -max 8.800 [get_ports out_ready]
set_input_delay  {*}$outside -min 0.000 [get_ports out_ready]
set_output_delay {*}$outside -max 6.400 $out_outputs
set_output_delay {*}$outside -min 0.000 $out_outputs

# ----------------------------------------------------------------------------
# scan_clk: scan chains and enable
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 20.000 $scan_inputs
set_input_delay  {*}$outside -min  0.000 $scan_inputs
set_output_delay {*}$outside -max 20.000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min  0.000 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Input FIFO into the core side: the Gray write pointer, the clear handshake
# and the words read through the FIFO's output mux. The bound keeps pointer
# bits within one core period of each other.
set_max_delay 11.500 -ignore_clock_latency -from [get_clocks clk_in] -to [get_clocks clk_core]
# The core side samples through its own synchronizers, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks clk_core]

# Input FIFO back to the input side: the Gray read pointer and the clear
# handshake.
set_max_delay 11.500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_in]
# The input side samples through its own synchronizers, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_in]

# Output FIFO into the output side: the Gray write pointer, the clear
# handshake and the words read through the FIFO's output mux.
set_max_delay 11.500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_out]
# The output side samples through its own synchronizers, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_out]

# Output FIFO back to the core side: the Gray read pointer and the clear
# handshake.
set_max_delay 11.500 -ignore_clock_latency -from [get_clocks clk_out] -to [get_clocks clk_core]
# The core side samples through its own synchronizers, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Static and asynchronous inputs
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n rst_in_n rst_out_n}]

# Resets are asserted asynchronously and released through each domain's own
# synchronizer, or come straight from the port in test mode.
set_max_delay 11.500 -ignore_clock_latency -from $reset_ports
# Assertion has no hold relation to any clock.
set_false_path -hold -from $reset_ports

# test_mode is set before any clock runs and held for the whole test.
set_false_path -from [get_ports test_mode]

# ============================================================================
# sardinella_epic_func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 11.765 [get_ports clk_core]
create_clock -name clk_in   -period 19.531 [get_ports clk_in]
create_clock -name clk_out  -period 16.000 [get_ports clk_out]

set_clock_uncertainty -setup 0.353 [get_clocks clk_core]
set_clock_uncertainty -setup 0.586 [get_clocks clk_in]
set_clock_uncertainty -setup 0.480 [get_clocks clk_out]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_in clk_out}]

# Functional operation holds the clock muxes on their functional inputs,
# every regional gate on its enable and both SRAM selects on the logic.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n rst_in_n rst_out_n}]

# Resets are asserted asynchronously and released through each domain's own
# synchronizer, so the port path is bounded like a crossing.
set_max_delay 11.500 -ignore_clock_latency -from $reset_ports
# Assertion has no hold relation to any clock.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_en is held low, so no flop captures a scan input. The scan inputs
# are held at 0 as well, which leaves out paths that carry no data here.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Each scan output passes an AND with scan_en, so it is held low here and
# carries no path.

# sardinella_epic_85: limits of the 85 MHz speed grade, from the specification
# The grade that carries seven 10 kHz channels: 7 x 10,000 frames/s at
# 1,200 cycles a frame needs 84.0 MHz. Every other limit is the block's own.
kind = "block"
kit = "sky130hd"
cells = 76000                       # ceiling: twice the 38,000-cell estimate

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 11.5                 # longest crossing bound, below the 11.765 ns core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.765                  # 85 MHz
uncertainty_ns = [0.05, 0.353]      # hold 50 ps, setup 3% of period

[[timing.clock]]
name = "clk_in"
modes = ["func"]
period_ns = 19.531                  # 51.2 MHz
uncertainty_ns = [0.05, 0.586]

[[timing.clock]]
name = "clk_out"
modes = ["func"]
period_ns = 16.0                    # 62.5 MHz
uncertainty_ns = [0.05, 0.480]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0                    # 20 MHz
uncertainty_ns = [0.05, 1.500]

[[timing.port]]
name = "in_*"                       # input interface on clk_in
modes = ["func"]
input_ns = [0.0, 8.8]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"                      # output interface on clk_out
modes = ["func"]
input_ns = [0.0, 8.8]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"                   # tester budget, 40% of the shift period
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.4    # 3 mW at 75 MHz, scaled to 85 MHz
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.6    # 4 mW at 75 MHz, scaled to 85 MHz (4.53), rounded up

[routing]
top_layer = "met5"                  # met5 carries the clock trunk; other signals stay on met1 to met4
top_supply_layer = "met5"

[[goal]]
figure = "bench_frame_cycles"       # FIGURE frame_cycles from the workload run
max = 1200

[[goal]]
figure = "macro_area_um2"           # five 256x32 and two 512x32 macros placed
min = 1522000

[[goal]]
figure = "die_area_um2"             # the block's outline, as released at 75 MHz
max = 4400000

..
   ===========================================================================
   02-first-signoff.rst  First whole sign-off run of the routed block
   ===========================================================================

=======================================
Run 02: first whole sign-off run
=======================================

The first routed layout was taken through a whole run of the sign-off command
in both modes. The layout was built from commit d0724f8 with the clock and
routing stages still in the working tree, where they were committed unchanged
as 3f98be0. The run took 35 minutes. It passed 22 checks and failed 8, as
listed below.

============ ========================================================================
Check        Result
============ ========================================================================
slack        pass: setup +0.504 ns (func, ss_100C_1v60), hold +0.110 ns (shift,
             ff_n40C_1v95), 45 of 45 items
clocks       pass: clock slew 115 ps at tt, port skew within 2% everywhere
routing      pass: 0 router violations, no open or short
gatesim      pass: every run on the synthesized and the final netlist
rtl, equiv   pass: 895 of 26,702 compare points rest on 20,000 random cycles
             (the FFT's multiplier partial products)
parasitics   fail: 227 nets without parasitics, all at the port buffers
power, ir    error: "the parasitics do not fit the layout (instance
             in_data\[0\].port_buffer18:A not found)"
electrical   fail: 15 slew misses (worst 1.553 ns against 1.5) on antenna load
             buffers, 3 capacitance misses on table_wr_data (106.4 fF against 102.5)
antenna      fail: 2 nets on met4 (ratio 3292.57 against 3130.28)
lvs          fail: both SRAM cells differ from their own GDS files
drc          fail: 1 npc.2 marker at (2404.50, 640.30)
record       error: runs/signoff.csv has no row yet
============ ========================================================================

Three causes were found. The port buffers inserted by the flow carried the
port's name, brackets included, and the extraction could not match those
escaped names, which also stopped the power and IR checks. The SRAM LEFs have
no FOREIGN statement, so the GDS merge drew both macros from their LEF
abstracts, which LVS caught. The npc.2 marker is the tie cell placed against a
neighbour that 'signoff help closing' describes for sky130. The SRAM merge was
fixed at once; the port buffer names, the antenna repair and the tie cell
padding went into the next flow round.

Density was not checked by the DRC deck. The clock latency that the command
reports (4.34 ns at ss) is above the specification's 3.5 ns; the trunk record
measures it per region.

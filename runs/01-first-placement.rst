..
   ===========================================================================
   01-first-placement.rst  First placement of the full design
   ===========================================================================

========================================
Run 01: first placement at full size
========================================

The first full synthesis gave 41,734 standard cells with FFT_PATHS = 2, about
10.5 um2 a cell against the 12 um2 of the estimate. The core was sized from
that area at 46% and came out 4,185.54 x 1,014.56 um (4.13:1), with the macro
row in data-flow order, 60 um gaps and 30 um end channels.

The first detailed placement missed clk_core at the slow corner by 0.57 ns
(4 endpoints, TNS -1.78 ns). Two causes were found in the paths. The long wires
from the FFT outputs to the power lanes crossed most of the FFT region, and the
read capture registers of image bank 1 had been pulled about 1 mm from the
macro towards the readout, which cost 1.64 ns on the macro's read data. Each
SRAM wrapper now gets a 25 um placement band over its read pins, and detailed
placement ends with a setup repair that sizes and buffers only.

The results before and after, at ss_100C_1v60 with estimated wires, ideal
clocks, 5% derates and the specification's uncertainty, are given below.

=================== ============= =============
Figure              Before        After
=================== ============= =============
clk_core WNS        -0.57 ns      +0.845 ns
clk_core TNS        -1.78 ns      0
clk_in WNS          (not kept)    +6.335 ns
clk_out WNS         (not kept)    +2.841 ns
scan_clk WNS        (not kept)    +20.075 ns
utilization         (not kept)    48.9%
=================== ============= =============

Hold was not judged before the clock tree. A trial global route of this
placement, outside the flow, put 1,564 edges over the derated capacity but none
over the real track count. The early sign-off run on this DEF passed lock,
constrained, sdc, exceptions and the tap rule after the clock, reset and test
pins were given their driver and load.

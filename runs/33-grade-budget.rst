..
   ===========================================================================
   33-grade-budget.rst  Budget and layout trials of the 85 MHz grade
   ===========================================================================

=====================================================
Runs 33 to 37: the 85 MHz budget, trial and slew fix
=====================================================

Run 33 rebuilt release 1.2's layout at 75 MHz from commit a9e4db2 in a clean
clone (``make route THREADS=4``) and ran sign-off's timing group on it. Its
setup and hold slack (+0.424 and +0.086 ns) equal run 25's, so its paths stand
for release 1.2's. Runs 34, 36 and 37 took release 1.3's RTL through the whole
flow with the grade's constraints (commit 436b7d2, then the two layout fixes
below), each followed by ``signoff run signoff/sardinella_epic_85.toml --only
timing`` on the routed layout. Run 35 measured the frame at 85 MHz for five
output FIFO depths with ``--only design,bench``. The endpoint families come
from ``make path_families`` on each routed layout with sign-off's slow-corner
parasitics.

1 Budget
========

The families of release 1.2 under +1.6 ns are listed in the Design
Specification, section 9.2. The worst four match the plan's list: the FFT's
last stage into the power lanes (+0.424 ns, 18 endpoints, 21 cells), the grid
bank ports into the FFT (+0.531), grid bank 3's read data into the FFT
(+0.539) and the FFT's stages (+0.639). Each would miss at 85 MHz by 0.8 to
1.1 ns without new work on it.

2 Trial of release 1.3's RTL
============================

Run 34 met setup and hold at every corner. The repairs worked on the families
that had met 75 MHz untouched, and clk_core's setup slack at ss read as below
through the flow and at sign-off::

   detail placement   +0.884 ns
   repair             +0.745 ns
   global route       +0.266 ns
   final (flow)       +0.344 ns
   sign-off           +0.447 ns setup, +0.084 ns hold (ff)

The FFT's crossing into pi went from +0.424 to +1.180 ns, and the worst family
became image bank 1's read data into the power lanes (+0.447 ns, 7 endpoints).
The flow repaired its way to 54,929 cells (46,042 at 75 MHz) at 51.1%
utilization. No RTL pipeline stage was called for. The run failed the
electrical check alone::

   fail slew/func/ss_100C_1v60: 35 pins over; worst antload22/A 1.128 ns (at most 0.75)

3 Slew fixes
============

The worst pins sat on nets that a load gate of the antenna repair had
joined. The worst net was an output FIFO word's sdfxtp_1 output, whose
net also drove the input of antload22, a clkinv_16. The repairs on the routed
wires buffered round it but could not move the gate. Run 36 repaired antennas
with diodes alone and also fixed the spare groups to release 1.2's 43 (run 34
had 52 groups from the grown cell counts). Its final report showed one net
over the limit, the scan clock of the output root: a clkbuf_8 by the scan_clk
pin drove 1.8 mm of wire to the root's pads with eight antenna diodes on it,
at 0.90 ns. Run 37 puts a repeater half way on each scan clock that runs more
than 1,000 um, and passed every timing check at sign-off.

==================================== ========= ========= =========
Figure                               Run 34    Run 36    Run 37
==================================== ========= ========= =========
setup slack at ss, sign-off (ns)     +0.447    \-        +0.664
hold slack at ff, sign-off (ns)      +0.084    \-        +0.060
setup slack at ss, flow final (ns)   +0.344    +0.398    +0.553
pins over 0.75 ns at sign-off        35        \-        0
spare cells                          676       559       559
logic cells, flow final              54,929    58,912    59,067
utilization                          51.1%     51.1%     51.2%
==================================== ========= ========= =========

Run 37's worst family is the FFT's stage to stage path (+0.664 ns, 78
endpoints, 27 cells), followed by image bank 1 into the power lanes (+0.872 ns)
and the grid bank ports into the FFT (+0.980 ns). The cell count of runs 36 and
37 includes the antenna diodes, which replace the load gates.

4 Frame at 85 MHz
=================

Run 35 gave the workload's longest frame as 1,284 cycles with the 48-word
FIFO (commit 050b110), and 1,176, 1,168, 1,158 and 1,143 cycles with 128, 144,
160 and 192 words, each on a copy of that commit with the depth changed. The
derivation and the choice of 160 words are in the Design Specification,
section 9.3.

5 Not checked
=============

These runs judged timing alone. Neither DRC, LVS, IR drop, power nor the
project's own checks ran on them, and none of them holds the 160-word FIFO or
the 15 chains of the grade.

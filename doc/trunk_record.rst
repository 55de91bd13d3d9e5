..
   ===========================================================================
   trunk_record.rst  Core clock trunk, taps, latency and gated share
   ===========================================================================

========================================
sardinella-epic: Core Clock Trunk Record
========================================

1 Design
========

The core clock of sardinella_epic enters at the clk_core pin in the centre of
the north edge and passes the test mux u_mux_core.u_cell
(sky130_fd_sc_hd__mux2_4), from which about 260 um of met4 take it down to the
trunk track at y = 766.7 um. The trunk runs east and west on met5 along the
band in three arms, each driven by a sky130_fd_sc_hd__clkbuf_16. The east and
west arms start below the root mux, and the far-west arm starts from a repeater
at the westmost tap of the west arm. The four regional gates (u_gate_iw,
u_gate_sg, u_gate_fft and u_gate_pi, each a sky130_fd_sc_hd__sdlclkp_4) and
three ungated tap buffers hang on the arms. The ungated taps clock the core
side of the input FIFO crossing, the core side of the output FIFO crossing, and
the sequencer with the core reset synchronizer. Every tap except the sg gate
reaches its arm through delay pads, which bring it to the latency of the
slowest tree.

The figures in this record come from one run of the trunk record on the routed
layout, with parasitics extracted at the three corners. The run is listed
below.

============== ==============================================================
Item           Value
============== ==============================================================
command        ``make trunk_record``, record joined 2026-12-20 08:18:17
record         build/trunk/trunk_record.txt
commit         765ceef, with uncommitted changes in the working tree
layout         build/flow/final/sardinella_epic.def as it was at the time of
               the run (113,606,722 bytes, written 2026-12-20 07:47:17)
parasitics     build/flow/final/sardinella_epic_CORNER.spef, written
               2026-12-20 07:48 to 07:49 from the same layout
constraints    func constraints, tree built, every clock propagated
============== ==============================================================

2 Targets
=========

The specification's targets and the measured worst case over the three corners
are given below. The insertion delay is missed at the slow corner, by
1.136 ns. The skew and the gated share are met at every corner.

========================= ============ ========================= =========
Target                    Limit        Measured                  Verdict
========================= ============ ========================= =========
insertion delay           <= 3.5 ns    4.636 ns (ss_100C_1v60)   missed
skew, all core sinks      <= 0.6 ns    0.415 ns (ss_100C_1v60)   met
core flops behind gates   >= 90 %      98.8 % (every corner)     met
========================= ============ ========================= =========

At the typical corner the latest sink sees the clock at 2.530 ns and at the
fast corner at 1.651 ns, so the insertion delay is met there.

.. figure:: trunk_record.png
   :width: 100%

   Clock nets of the routed layout, with the trunk's arms and cells and the
   regional gates highlighted. The macro row lies along the south edge.

3 Trunk route
=============

The nets from the clk_core pin to the taps are listed below, with their wire
length by layer in um. No route net has wire on li1.

======================== ========================= ========= ====== ====== ====== ====== ====== =======
Net                      Driver                    Arm       met1   met2   met3   met4   met5   Total
======================== ========================= ========= ====== ====== ====== ====== ====== =======
clk_core                 clk_core pin              root      0.0    0.8    6.4    11.1   0.0    18.3
_3878_                   u_mux_core.u_cell         root      0.1    0.2    6.7    260.6  0.0    267.7
clk_core_trunk_east      u_mux_core.trunk_east     east      2.3    3.7    0.5    4.9    1128.6 1140.0
clk_core_trunk_west      u_mux_core.trunk_west     west      0.9    3.6    1.3    4.3    826.0  836.1
clk_core_trunk_far_west  u_mux_core.trunk_far_west far_west  1.2    1.7    1.2    4.7    949.6  958.4
clk_pad_pi2              u_mux_core.pad_pi2        east      0.0    0.3    4.1    1.8    0.0    6.3
clk_pad_pi7              u_mux_core.pad_pi7        east      6.4    0.7    0.0    0.0    0.0    7.1
clk_pad_output5          u_mux_core.pad_output5    east      0.0    0.3    4.5    3.7    0.0    8.5
clk_pad_output9          u_mux_core.pad_output9    east      0.0    0.7    6.2    1.4    0.0    8.3
clk_pad_output11         u_mux_core.pad_output11   east      0.0    0.5    2.9    0.0    0.0    3.4
clk_pad_output12         u_mux_core.pad_output12   east      0.1    0.3    2.5    0.0    0.0    2.8
clk_pad_fft1             u_mux_core.pad_fft1       west      1.8    2.0    0.0    0.0    0.0    3.9
clk_pad_sequencer6       u_mux_core.pad_sequencer6 west      0.0    0.1    3.4    3.1    0.0    6.5
clk_pad_iw4              u_mux_core.pad_iw4        far_west  1.4    2.0    0.0    0.0    0.0    3.4
clk_pad_input3           u_mux_core.pad_input3     far_west  0.0    0.3    9.2    1.8    0.0    11.3
clk_pad_input8           u_mux_core.pad_input8     far_west  0.0    0.3    1.4    0.0    0.0    1.7
clk_pad_input10          u_mux_core.pad_input10    far_west  0.1    0.1    1.8    0.0    0.0    2.0
all                                                          14.3   17.8   52.2   297.4  2904.2 3285.8
======================== ========================= ========= ====== ====== ====== ====== ====== =======

The met5 wire of the east arm spans x = 2133.3 to 3255.0 um, that of the west
arm 1315.3 to 2133.9 um and that of the far-west arm 387.9 to 1323.9 um, so the
trunk covers 2867 um of the 4185.5 um core width. Besides the pads and taps,
the east arm drives the input of antload241 (sky130_fd_sc_hd__inv_2), the far-
west arm that of antload242 (sky130_fd_sc_hd__inv_1), and the west arm two
antenna diodes (ANTENNA_501, ANTENNA_502).

The cells on the route are listed below, each at its centre.

========================== ================================ ======== ======== ========================
Cell                       Master                           x (um)   y (um)   Drives
========================== ================================ ======== ======== ========================
u_mux_core.u_cell          sky130_fd_sc_hd__mux2_4          2130.26  1024.08  _3878_
u_mux_core.trunk_east      sky130_fd_sc_hd__clkbuf_16       2130.26  771.12   clk_core_trunk_east
u_mux_core.trunk_west      sky130_fd_sc_hd__clkbuf_16       2130.26  765.68   clk_core_trunk_west
u_mux_core.trunk_far_west  sky130_fd_sc_hd__clkbuf_16       1319.74  765.68   clk_core_trunk_far_west
u_mux_core.pad_pi2         sky130_fd_sc_hd__clkdlybuf4s15_1 3255.42  765.68   clk_pad_pi2
u_mux_core.pad_pi7         sky130_fd_sc_hd__clkbuf_1        3252.43  768.40   clk_pad_pi7
u_mux_core.pad_output5     sky130_fd_sc_hd__clkdlybuf4s50_1 2870.40  762.96   clk_pad_output5
u_mux_core.pad_output9     sky130_fd_sc_hd__clkdlybuf4s50_1 2870.40  768.40   clk_pad_output9
u_mux_core.pad_output11    sky130_fd_sc_hd__clkbuf_1        2866.49  765.68   clk_pad_output11
u_mux_core.pad_output12    sky130_fd_sc_hd__clkbuf_1        2867.87  765.68   clk_pad_output12
u_mux_core.pad_fft1        sky130_fd_sc_hd__clkdlybuf4s25_1 1880.48  762.96   clk_pad_fft1
u_mux_core.pad_sequencer6  sky130_fd_sc_hd__clkdlybuf4s50_1 1320.20  771.12   clk_pad_sequencer6
u_mux_core.pad_iw4         sky130_fd_sc_hd__clkdlybuf4s18_1 390.08   762.96   clk_pad_iw4
u_mux_core.pad_input3      sky130_fd_sc_hd__clkdlybuf4s50_1 509.22   771.12   clk_pad_input3
u_mux_core.pad_input8      sky130_fd_sc_hd__clkdlybuf4s50_1 503.24   768.40   clk_pad_input8
u_mux_core.pad_input10     sky130_fd_sc_hd__clkbuf_1        505.77   768.40   clk_pad_input10
========================== ================================ ======== ======== ========================

4 Taps
======

The taps are listed below from west to east, each at its centre, with the
number of sinks that hang on it.

========= ======== ======================== ========================== ======== ======== ========= =====
Tap       Kind     Cell                     Master                     x (um)   y (um)   Arm       Sinks
========= ======== ======================== ========================== ======== ======== ========= =====
iw        gated    u_gate_iw.u_cell         sky130_fd_sc_hd__sdlclkp_4 392.38   765.68   far_west  675
input     ungated  u_mux_core.tap_input     sky130_fd_sc_hd__clkbuf_4  507.84   768.40   far_west  21
sequencer ungated  u_mux_core.tap_sequencer sky130_fd_sc_hd__clkbuf_4  1319.74  768.40   west      41
sg        gated    u_gate_sg.u_cell         sky130_fd_sc_hd__sdlclkp_4 1519.84  768.40   west      884
fft       gated    u_gate_fft.u_cell        sky130_fd_sc_hd__sdlclkp_4 1882.78  765.68   west      3703
output    ungated  u_mux_core.tap_output    sky130_fd_sc_hd__clkbuf_4  2869.94  765.68   east      29
pi        gated    u_gate_pi.u_cell         sky130_fd_sc_hd__sdlclkp_4 3257.72  768.40   east      2235
========= ======== ======================== ========================== ======== ======== ========= =====

The clock arrival at the input pin (CLK or A) and the output pin (GCLK or X) of
each tap is given below in ns.

========= ======== ======== ======== ======== ======== ========
Tap       ss in    ss out   tt in    tt out   ff in    ff out
========= ======== ======== ======== ======== ======== ========
iw        2.259    2.767    1.172    1.427    0.760    0.921
input     3.732    4.020    2.045    2.201    1.343    1.445
sequencer 2.120    2.510    1.141    1.353    0.747    0.886
sg        1.133    1.673    0.586    0.840    0.386    0.538
fft       1.776    2.242    0.911    1.140    0.589    0.732
output    3.535    3.815    1.925    2.076    1.252    1.351
pi        2.015    2.525    1.024    1.277    0.650    0.807
========= ======== ======== ======== ======== ======== ========

5 Insertion delay and skew
==========================

The insertion delay of a sink is the late arrival of the rising clk_core edge
at its clock pin, counted from the clk_core pin. The sinks are the clock pins
of the core flops and of the SRAMs (clk0 and clk1), grouped by the tap that
they hang on, and the skew of a group is its maximum less its minimum. The
figures include the driving cell that the func constraints put on clk_core
(sky130_fd_sc_hd__buf_4) and their 5% late derate. The sink counts are listed
below and are the same at every corner.

========= ======================= ====== ====== =========
Region    Taps                    Sinks  Flops  SRAM pins
========= ======================= ====== ====== =========
iw        iw                      675    673    2
sg        sg                      884    876    8
fft       fft                     3703   3703   0
pi        pi                      2235   2231   4
input     input                   21     21     0
output    output                  29     29     0
sequencer sequencer               41     41     0
ungated   input, output,          91     91     0
          sequencer
all       all seven               7588   7574   14
========= ======================= ====== ====== =========

The figures at the slow corner (ss_100C_1v60) are given below in ns.

========= ======== ======== ======== ========
Region    Min      Max      Mean     Skew
========= ======== ======== ======== ========
iw        4.435    4.506    4.487    0.070
sg        4.350    4.512    4.401    0.162
fft       4.407    4.534    4.456    0.127
pi        4.513    4.636    4.581    0.123
input     4.339    4.342    4.340    0.003
output    4.631    4.636    4.635    0.005
sequencer 4.221    4.294    4.263    0.073
ungated   4.221    4.636    4.400    0.415
all       4.221    4.636    4.488    0.415
========= ======== ======== ======== ========

The figures at the typical corner (tt_025C_1v80) are given below in ns.

========= ======== ======== ======== ========
Region    Min      Max      Mean     Skew
========= ======== ======== ======== ========
iw        2.347    2.385    2.376    0.038
sg        2.321    2.413    2.348    0.092
fft       2.334    2.398    2.358    0.065
pi        2.367    2.439    2.408    0.072
input     2.381    2.384    2.382    0.002
output    2.524    2.530    2.528    0.006
sequencer 2.289    2.329    2.315    0.039
ungated   2.289    2.530    2.398    0.241
all       2.289    2.530    2.374    0.241
========= ======== ======== ======== ========

The figures at the fast corner (ff_n40C_1v95) are given below in ns.

========= ======== ======== ======== ========
Region    Min      Max      Mean     Skew
========= ======== ======== ======== ========
iw        1.536    1.562    1.556    0.027
sg        1.516    1.575    1.533    0.059
fft       1.522    1.562    1.539    0.040
pi        1.513    1.565    1.544    0.052
input     1.569    1.571    1.570    0.002
output    1.646    1.651    1.648    0.005
sequencer 1.505    1.530    1.522    0.025
ungated   1.505    1.651    1.573    0.146
all       1.505    1.651    1.542    0.146
========= ======== ======== ======== ========

Within the sinks of any one tap the skew stays under 0.17 ns. Across all core
sinks, those of the sequencer tap are the earliest at every corner and those of
the output tap the latest (at the slow corner together with pi), so the ungated
taps set the skew. The gated regions alone span 0.286 ns at the slow corner.
Note that the derates widen the spread that the timer sees between two sinks
that share little of the tree. The earliest early arrival leads the latest late
arrival by 0.819 ns at the slow corner, 0.459 ns at the typical corner and
0.289 ns at the fast corner.

6 Latency against the budget
============================

The Design Specification, section 5.3, budgets 2.8 ns for the core tree at the
slow corner. The path to the latest sink of each gated region is split below
into the sections of that budget, in ns at the slow corner. The trunk section
runs from the inputs of the trunk drivers to the CLK pin of the gate and
includes the pads.

===================================== ====== ====== ====== ====== ======
Section                               Budget iw     sg     fft    pi
===================================== ====== ====== ====== ====== ======
clock pin and test mux to the trunk   0.4    0.531  0.531  0.531  0.531
trunk and pads, up to the gate        0.8    1.728  0.602  1.245  1.483
regional gate                         0.4    0.508  0.540  0.466  0.510
regional tree                         1.2    1.738  2.839  2.292  2.111
total                                 2.8    4.506  4.512  4.534  4.636
===================================== ====== ====== ====== ====== ======

The regional trees take 1.7 to 2.8 ns against their 1.2 ns, and they account
for most of the miss. The sg tree, at 2.84 ns, is the slowest, and sg is the
one gate without a pad, so the pads lift the other taps to its latency. The
unpadded trunk is within its budget to the far east tap (0.724 ns from the
trunk drivers to pad_pi2) but not to the far west, where the clock passes two
clkbuf_16 (1.219 ns to pad_iw4). The root section takes 0.531 ns against 0.4
ns, almost all of it in the mux2_4, which drives the 268 um net down to the
track.

7 Gated share
=============

Core flops are the flops that clk_core reaches through u_mux_core. Their share
behind the regional gates is given below, and is the same at every corner.

============================== ======
Item                           Value
============================== ======
core flops                     7574
behind a regional gate         7483
ungated (input 21, output 29,  91
sequencer 41)
share behind regional gates    98.8 %
============================== ======

All 14 SRAM clock pins hang on regional gates, but they are not flops and are
left out of the share.

8 Measurement
=============

``make trunk_record`` runs one OpenROAD session per corner, one after the
other, with 4 threads. Each session reads the technology, cell and SRAM LEFs,
the routed DEF, the cell Liberty of the corner, the typical Liberty views of
the SRAMs and the SPEF of the corner, then the func constraints with the tree
marked as built and every clock propagated. A session takes about 45 s and 1
GB. A last session joins the figures of the corners into the record, which is
written to build/trunk/trunk_record.txt and ends in one verdict line per
target. The misses are printed, and the run fails on a miss only with
``RECORD_STRICT=1``. The layout, parasitics and output folder can be changed
with RECORD_DEF, RECORD_SPEF_DIR and RECORD_DIR. The target never rebuilds the
layout.

A session stops with a non-zero exit, before anything is written, on any of
the conditions below.

============================================ =====================================
Check                                        Failure
============================================ =====================================
every input file readable                    a file cannot be read
SPEF header and DEF name sardinella_epic     another design
every regional gate and ungated tap reached  a tap is cut off the route
from clk_core, and some route wire on met5
every clock pin behind a tap has a clk_core  pins without an arrival, or with
arrival, every clk_core pin traces to a tap  one but no tap
every tap has sinks                          an empty region
every net from clk_core to the sinks         a clock net without parasitics
annotated from the SPEF
every corner saved, all on one layout with   a corner missing, or the layout
one route, the layout unchanged since        rewritten during the run
============================================ =====================================

Each case in tests/cases/trunk_record is a sed script for the routed DEF or
for the slow corner's SPEF, and ``make trunk_record_cases`` runs a slow-corner
session on each edited file and requires it to fail. The cases and the
failures seen are listed below.

========================== =========================================== ==========================================
Case                       Edit                                        Failure seen
========================== =========================================== ==========================================
gate_unclocked.def.sed     u_gate_fft.u_cell/CLK leaves its net        the tap fft is not reached from the
                                                                       clk_core port
arm_unannotated.spef.sed   the east arm's name in the SPEF name map    clock nets without parasitics: 1, first
                           is changed                                  clk_core_trunk_east
other_design.spef.sed      the SPEF header names another design        edited.spef holds the parasitics of
                                                                       sardinella_epic_top, not of
                                                                       sardinella_epic
========================== =========================================== ==========================================

The following points are outside the record or were not checked.

- In each session 1,068 drivers outside the clock nets have no parasitics as
  read, mostly unloaded antenna inverters, SRAM read data pins, tie cells and
  the stream and scan port buffers, whose bracketed names the SPEF reader does
  not match. None is on a clock net, so the figures do not depend on them.
- The clock reports that the layout flow writes with its corner views read
  0.045 ns earlier at the slow corner for this layout, at the same skew,
  because the constraints of the views leave out the clk_core driving cell.
- The shift mode (scan_clk through the roots) and the clk_in and clk_out trees
  are not recorded.
- The placement stages were run again at 08:03, after the routed layout
  measured here was written, so the record must be run again once a new
  routed layout is in build/flow/final.

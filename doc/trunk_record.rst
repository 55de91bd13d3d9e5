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
(sky130_fd_sc_hd__mux2_4), from which about 255 um of met4 take it down to the
trunk row, where the trunk cells are placed at y = 762.96 to 768.40 um. The
trunk runs east and west on met5 along the row in three arms, each driven by a
sky130_fd_sc_hd__clkbuf_16. The east and west arms start below the root mux,
and the far-west arm starts from a repeater at the west end of the west arm,
next to the sg gate. The four regional gates (u_gate_iw, u_gate_sg, u_gate_fft
and u_gate_pi, each a sky130_fd_sc_hd__sdlclkp_4) and three ungated tap buffers
hang on the arms. The ungated taps clock the core side of the input FIFO
crossing, the core side of the output FIFO crossing, and the sequencer with the
core reset synchronizer. The iw and sg gates take their clock straight off
their arms. The fft and pi gates and the three ungated taps reach their arms
through delay pads, which bring them towards the latency of the slowest tree.

The figures in this record come from the trunk record step of one whole
sign-off run, measured on the routed layout of that run with parasitics
extracted at the three corners. The run is listed below.

============== ==============================================================
Item           Value
============== ==============================================================
command        ``make signoff``, whose trunk record step started at
               11:11:04 with RECORD_DIR=build/flow/trunk and
               RECORD_STRICT=1, record joined 2026-12-20 11:13:23
record         build/trunk/trunk_record.txt, with the figures and logs of
               the corner sessions in build/flow/trunk
commit         64bcb5c, with uncommitted changes in the working tree
layout         build/flow/final/sardinella_epic.def from the same run
               (111,175,219 bytes, written 2026-12-20 10:39:09)
parasitics     build/flow/final/sardinella_epic_CORNER.spef, written
               2026-12-20 10:39:24 to 10:39:37 from the same layout
constraints    func constraints, tree built, every clock propagated
============== ==============================================================

2 Targets
=========

The specification's targets and the measured worst case over the three corners
are given below. The insertion delay is missed at the slow corner, by
0.999 ns, and so is the skew across all core sinks, by 0.282 ns. The gated
share is met at every corner.

========================= ============ ========================= =========
Target                    Limit        Measured                  Verdict
========================= ============ ========================= =========
insertion delay           <= 3.5 ns    4.499 ns (ss_100C_1v60)   missed
skew, all core sinks      <= 0.6 ns    0.882 ns (ss_100C_1v60)   missed
core flops behind gates   >= 90 %      98.7 % (every corner)     met
========================= ============ ========================= =========

At the typical corner the latest sink sees the clock at 2.359 ns, with a skew of
0.447 ns, and at the fast corner at 1.513 ns, with a skew of 0.264 ns, so both
targets are met there.

.. figure:: pictures/trunk.png
   :width: 100%

   Clock nets of the routed layout of this record, drawn by make pictures from
   the same build, with the trunk's arms and cells and the regional gates
   highlighted. The macro row lies along the south edge.

3 Trunk route
=============

The nets from the clk_core pin to the taps are listed below by arm, with their
wire length by layer in um. No route net has wire on li1.

======================== ========================= ========= ====== ====== ====== ====== ====== =======
Net                      Driver                    Arm       met1   met2   met3   met4   met5   Total
======================== ========================= ========= ====== ====== ====== ====== ====== =======
clk_core                 clk_core pin              root      0.0    0.5    6.0    14.1   0.0    20.7
_3878_                   u_mux_core.u_cell         root      0.0    0.2    9.8    255.2  0.0    265.2
clk_core_trunk_east      u_mux_core.trunk_east     east      0.0    2.8    0.9    4.1    1119.6 1127.4
clk_core_trunk_west      u_mux_core.trunk_west     west      3.7    3.1    0.8    2.2    631.7  641.5
clk_core_trunk_far_west  u_mux_core.trunk_far_west far_west  0.0    3.5    1.2    1.4    1154.7 1160.8
clk_pad_pi2              u_mux_core.pad_pi2        east      0.0    0.8    0.4    1.6    8.9    11.8
clk_pad_output4          u_mux_core.pad_output4    east      0.0    0.2    0.5    2.5    0.0    3.2
clk_pad_output7          u_mux_core.pad_output7    east      0.0    0.3    6.1    0.0    0.0    6.4
clk_pad_fft1             u_mux_core.pad_fft1       west      0.0    0.7    0.2    1.7    6.2    8.8
clk_pad_sequencer5       u_mux_core.pad_sequencer5 west      0.0    0.2    3.7    2.5    0.0    6.4
clk_pad_sequencer8       u_mux_core.pad_sequencer8 west      0.0    0.5    2.5    0.0    0.0    3.0
clk_pad_input3           u_mux_core.pad_input3     far_west  0.0    0.4    1.1    0.0    0.0    1.4
clk_pad_input6           u_mux_core.pad_input6     far_west  0.0    0.2    4.6    2.5    0.0    7.3
all                                                          3.7    13.6   37.7   287.7  2921.1 3263.8
======================== ========================= ========= ====== ====== ====== ====== ====== =======

The met5 wire of the east arm spans x = 2130.2 to 3246.4 um, that of the west
arm 1525.0 to 2132.7 um and that of the far-west arm 387.9 to 1532.4 um, so the
trunk covers 2858.5 um. The pads pad_pi2 and pad_fft1 also reach their gates
on met5, over 8.9 um and 6.2 um. Besides the pads and taps, the east arm drives
the input of antload220 (sky130_fd_sc_hd__inv_2), the far-west arm that of
antload221 (sky130_fd_sc_hd__buf_1), and the west arm two antenna diodes
(ANTENNA_433, ANTENNA_434).

The cells on the route are listed below, each at its centre.

========================== ================================ ======== ======== ========================
Cell                       Master                           x (um)   y (um)   Drives
========================== ================================ ======== ======== ========================
u_mux_core.u_cell          sky130_fd_sc_hd__mux2_4          2129.80  1018.64  _3878_
u_mux_core.trunk_east      sky130_fd_sc_hd__clkbuf_16       2127.04  768.40   clk_core_trunk_east
u_mux_core.trunk_west      sky130_fd_sc_hd__clkbuf_16       2129.80  762.96   clk_core_trunk_west
u_mux_core.trunk_far_west  sky130_fd_sc_hd__clkbuf_16       1529.50  768.40   clk_core_trunk_far_west
u_mux_core.pad_pi2         sky130_fd_sc_hd__clkbuf_1        3245.53  765.68   clk_pad_pi2
u_mux_core.pad_output4     sky130_fd_sc_hd__clkdlybuf4s50_1 2941.24  762.96   clk_pad_output4
u_mux_core.pad_output7     sky130_fd_sc_hd__clkdlybuf4s50_1 2944.00  765.68   clk_pad_output7
u_mux_core.pad_fft1        sky130_fd_sc_hd__clkbuf_1        1881.17  768.40   clk_pad_fft1
u_mux_core.pad_sequencer5  sky130_fd_sc_hd__clkdlybuf4s50_1 1794.46  762.96   clk_pad_sequencer5
u_mux_core.pad_sequencer8  sky130_fd_sc_hd__clkbuf_1        1791.93  765.68   clk_pad_sequencer8
u_mux_core.pad_input3      sky130_fd_sc_hd__clkdlybuf4s50_1 508.76   762.96   clk_pad_input3
u_mux_core.pad_input6      sky130_fd_sc_hd__clkdlybuf4s50_1 512.44   762.96   clk_pad_input6
========================== ================================ ======== ======== ========================

The clock arrival at the input pin (A or A0) and the output pin (X) of each
cell on the route is given below in ns.

========================== ======== ======== ======== ======== ======== ========
Cell                       ss in    ss out   tt in    tt out   ff in    ff out
========================== ======== ======== ======== ======== ======== ========
u_mux_core.u_cell          0.027    0.510    0.015    0.259    0.010    0.170
u_mux_core.trunk_east      0.514    1.169    0.262    0.603    0.173    0.396
u_mux_core.trunk_west      0.514    1.036    0.262    0.537    0.173    0.353
u_mux_core.trunk_far_west  1.041    1.660    0.541    0.871    0.357    0.575
u_mux_core.pad_pi2         1.179    1.575    0.611    0.792    0.402    0.502
u_mux_core.pad_output4     1.179    2.194    0.610    1.176    0.402    0.765
u_mux_core.pad_output7     2.194    3.049    1.176    1.679    0.765    1.099
u_mux_core.pad_fft1        1.040    1.371    0.540    0.703    0.356    0.453
u_mux_core.pad_sequencer5  1.041    1.989    0.540    1.081    0.357    0.712
u_mux_core.pad_sequencer8  1.989    2.163    1.081    1.173    0.713    0.770
u_mux_core.pad_input3      1.669    2.648    0.878    1.430    0.581    0.938
u_mux_core.pad_input6      2.648    3.500    1.430    1.930    0.938    1.272
========================== ======== ======== ======== ======== ======== ========

4 Taps
======

The taps are listed below from west to east, each at its centre, with the net
that feeds it and the number of sinks that hang on it.

========= ======== ======================== ========================== ======== ======== ======================= ========= =====
Tap       Kind     Cell                     Master                     x (um)   y (um)   Fed by                  Arm       Sinks
========= ======== ======================== ========================== ======== ======== ======================= ========= =====
iw        gated    u_gate_iw.u_cell         sky130_fd_sc_hd__sdlclkp_4 394.22   768.40   clk_core_trunk_far_west far_west  676
input     ungated  u_mux_core.tap_input     sky130_fd_sc_hd__clkbuf_4  510.14   765.68   clk_pad_input6          far_west  25
sg        gated    u_gate_sg.u_cell         sky130_fd_sc_hd__sdlclkp_4 1528.58  762.96   clk_core_trunk_west     west      884
sequencer ungated  u_mux_core.tap_sequencer sky130_fd_sc_hd__clkbuf_4  1794.00  765.68   clk_pad_sequencer8      west      41
fft       gated    u_gate_fft.u_cell        sky130_fd_sc_hd__sdlclkp_4 1886.00  768.40   clk_pad_fft1            west      3703
output    ungated  u_mux_core.tap_output    sky130_fd_sc_hd__clkbuf_4  2940.78  765.68   clk_pad_output7         east      29
pi        gated    u_gate_pi.u_cell         sky130_fd_sc_hd__sdlclkp_4 3250.36  765.68   clk_pad_pi2             east      2236
========= ======== ======================== ========================== ======== ======== ======================= ========= =====

The clock arrival at the input pin (CLK or A) and the output pin (GCLK or X) of
each tap is given below in ns.

========= ======== ======== ======== ======== ======== ========
Tap       ss in    ss out   tt in    tt out   ff in    ff out
========= ======== ======== ======== ======== ======== ========
iw        1.669    2.259    0.878    1.160    0.581    0.750
input     3.500    3.799    1.931    2.092    1.272    1.378
sg        1.041    1.755    0.541    0.895    0.357    0.578
sequencer 2.163    2.491    1.173    1.349    0.771    0.887
fft       1.371    1.756    0.703    0.886    0.454    0.566
output    3.049    3.398    1.679    1.867    1.099    1.223
pi        1.575    2.143    0.792    1.072    0.502    0.676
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
iw        iw                      676    674    2
sg        sg                      884    876    8
fft       fft                     3703   3703   0
pi        pi                      2236   2232   4
input     input                   25     25     0
output    output                  29     29     0
sequencer sequencer               41     41     0
ungated   input, output,          95     95     0
          sequencer
all       all seven               7594   7580   14
========= ======================= ====== ====== =========

The figures at the slow corner (ss_100C_1v60) are given below in ns.

========= ======== ======== ======== ========
Region    Min      Max      Mean     Skew
========= ======== ======== ======== ========
iw        3.618    3.680    3.648    0.063
sg        3.731    3.834    3.803    0.103
fft       3.674    3.760    3.716    0.087
pi        4.103    4.499    4.166    0.396
input     4.137    4.141    4.139    0.004
output    4.120    4.130    4.126    0.010
sequencer 3.909    4.013    3.973    0.104
ungated   3.909    4.141    4.064    0.233
all       3.618    4.499    3.857    0.882
========= ======== ======== ======== ========

The figures at the typical corner (tt_025C_1v80) are given below in ns.

========= ======== ======== ======== ========
Region    Min      Max      Mean     Skew
========= ======== ======== ======== ========
iw        1.912    1.941    1.931    0.029
sg        1.974    2.034    2.017    0.060
fft       1.950    2.000    1.974    0.051
pi        2.150    2.359    2.190    0.210
input     2.285    2.288    2.287    0.004
output    2.264    2.270    2.267    0.006
sequencer 2.124    2.193    2.167    0.069
ungated   2.124    2.288    2.229    0.164
all       1.912    2.359    2.042    0.447
========= ======== ======== ======== ========

The figures at the fast corner (ff_n40C_1v95) are given below in ns.

========= ======== ======== ======== ========
Region    Min      Max      Mean     Skew
========= ======== ======== ======== ========
iw        1.249    1.276    1.265    0.027
sg        1.272    1.315    1.304    0.043
fft       1.270    1.305    1.286    0.035
pi        1.375    1.505    1.406    0.129
input     1.510    1.513    1.512    0.003
output    1.482    1.486    1.484    0.004
sequencer 1.397    1.448    1.428    0.050
ungated   1.397    1.513    1.467    0.116
all       1.249    1.513    1.324    0.264
========= ======== ======== ======== ========

Behind every tap except pi the skew stays at or under 0.104 ns at the slow
corner. The pi region spans 0.396 ns there (0.210 ns at the typical corner and
0.129 ns at the fast corner), and its mean of 4.166 ns lies 0.063 ns above its
minimum and 0.333 ns below its maximum. Across all core sinks, those of the iw
tap are the earliest at every corner. The latest is a pi sink at the slow and
typical corners, so pi and iw set the skew there, and an input sink at the
fast corner. At the slow corner the iw, sg and fft sinks together span 3.618 to
3.834 ns and the ungated sinks 3.909 to 4.141 ns, while every pi sink arrives
after 4.103 ns.

Note that the derates widen the spread that the timer sees between two sinks
that share little of the tree. The earliest early arrival leads the latest late
arrival by 1.228 ns at the slow corner, 0.630 ns at the typical corner and
0.383 ns at the fast corner.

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
clock pin and test mux to the trunk   0.4    0.514  0.514  0.514  0.514
trunk and pads, up to the gate        0.8    1.155  0.527  0.858  1.061
regional gate                         0.4    0.590  0.714  0.385  0.568
regional tree                         1.2    1.422  2.079  2.004  2.356
total                                 2.8    3.680  3.834  3.760  4.499
===================================== ====== ====== ====== ====== ======

The regional trees take 1.4 to 2.4 ns against their 1.2 ns, and they account
for most of the miss. The pi tree, at 2.356 ns, is the slowest, followed by sg
at 2.079 ns. Only the fft gate is within its 0.4 ns, and the sg gate takes the
longest at 0.714 ns. The pad pad_pi2 (a clkbuf_1) puts 0.396 ns between the
east arm and the pi gate, which is more than the margin by which the skew is
missed, and pad_fft1 puts 0.331 ns before the fft gate.

The trunk without pads is within its budget to the far east tap (0.665 ns from
the trunk driver inputs to pad_pi2) but not to the far west, where the clock
passes two clkbuf_16 and reaches the iw gate after 1.155 ns. The root section
takes 0.514 ns against 0.4 ns, almost all of it in the mux2_4 (0.483 ns from
its input to its output), which drives the 265 um net down to the trunk row.

7 Gated share
=============

Core flops are the flops that clk_core reaches through u_mux_core. Their share
behind the regional gates is given below, and is the same at every corner.

============================== ======
Item                           Value
============================== ======
core flops                     7580
behind a regional gate         7485
ungated (input 25, output 29,  95
sequencer 41)
share behind regional gates    98.7 %
============================== ======

All 14 SRAM clock pins hang on regional gates, but they are not flops and are
left out of the share.

8 Measurement
=============

8.1 Routed layout
-----------------

``make trunk_record`` runs two OpenROAD sessions per corner, one in func mode
and one in shift mode, one after the other, with 4 threads each. Each session
reads the technology, cell and SRAM LEFs, the DEF, the cell Liberty of the
corner, the typical Liberty views of the SRAMs and the SPEF of the corner, then
the constraints of its mode with the tree marked as built and every clock
propagated. A last session joins the figures of all sessions into the record,
which ends in one verdict line per target. The misses are printed, and the run
fails on a miss only with ``RECORD_STRICT=1``, which the sign-off run sets. The
target never rebuilds the layout. On the routed layout measured for this
section the six sessions and the join took 5.6 minutes.

The func session measures clk_core as sections 3 to 7 describe. It also
measures the clk_in and clk_out trees, which are the clock pins that each of
these clocks reaches from its own pin, with their insertion delay from that pin
and their skew. The shift session reads the shift constraints, under which
scan_clk passes the three root muxes (u_mux_core, u_mux_in and u_mux_out) and
every regional gate is open. It measures the insertion delay from the scan_clk
pin and the skew over all scan flops and over the scan flops of each root mux.
Scan flops are the flops with a scan data input, and the SRAM clock pins that
scan_clk also reaches are counted apart. Every group in the record also gives
the largest slew at its clock pins. The figures of clk_in, clk_out and scan_clk
are reported only. The targets of section 2 apply to clk_core in func mode
alone, and the record prints the worst of the other clocks on note lines.

The inputs and outputs are set with the variables below.

=================== =================================== ===========================================
Variable            Default                             Use
=================== =================================== ===========================================
RECORD_DEF          FLOW_DIR/final/sardinella_epic.def  layout to measure
RECORD_SPEF_DIR     FLOW_DIR/final                      SPEF of each corner, or empty for
                                                        estimated parasitics (section 8.2)
RECORD_SDC          func constraints                    constraints of the func sessions
RECORD_SHIFT_SDC    shift constraints                   constraints of the shift sessions
RECORD_CORNERS      ss_100C_1v60 tt_025C_1v80           corners, one session pair each
                    ff_n40C_1v95
RECORD_DIR          build/trunk                         figures, logs and reports
RECORD_FILE         RECORD_DIR/trunk_record.txt         record text
RECORD_STRICT       0                                   1 fails the run on a missed target
RECORD_MATCH_DEF    empty                               layout for the match check, by default the
                                                        one that the record names
RECORD_SIGNOFF_DIR  FLOW_DIR/signoff                    output folder of a sign-off run, or empty
RECORD_MATCH_REPORT RECORD_DIR/trunk_match.txt          report of the match check
RECORD_STAGE_DEF    FLOW_DIR/clock_tree.def             layout that the stage cases edit
=================== =================================== ===========================================

8.2 Stage database
------------------

With RECORD_SPEF_DIR empty, the record can be taken on a placed stage of the
flow before routing, such as the clock-tree stage.

.. code-block:: sh

   make trunk_record RECORD_DEF=build/flow/clock_tree.def RECORD_SPEF_DIR= \
       RECORD_DIR=build/trunk_stage

Each session then reads no SPEF. It reads the constraints first, so that the
clock nets are known, and then estimates the parasitics of every net from
placement with the kit's layer RC, the same file that the layout stages read.
Clock nets take the clock layer's RC and other nets the signal layer's, the
same at every corner. The record says in its header and again before its
verdicts that its figures are estimates from placement, and the run prints a
line that says so. The verdicts are given as for a routed layout, and
``RECORD_STRICT=1`` fails the run on a miss in this mode too.

The route's met5 check reads the wires of the route nets where the stage has
any. Where no route net has a wire, as in the clock-tree stage, it is replaced
by a track check. Every cell on the route below the stem and every tap must
then have its centre within two rows (5.44 um) of the trunk track, and the
record lists the offset of each. The track is found as the trunk stage finds
it, PDN_TRUNK_HEIGHT above the top of the macro row on the met5 pitch. The
stem is the chain of single cells from the clk_core pin down to the first net
that feeds more than one cell or a tap, which is the test mux and any root
buffer below it. The annotation check of section 8.4 does not apply, because
every net is estimated.

On a copy of the clock-tree stage of the current flow, the six sessions and the
join took 2.4 minutes. The track check passed with offsets of -3.74 to 1.70 um.

8.3 Tracing
-----------

The record keeps no list of cells. The route is traced forward from the
clk_core pin through every buffer and the test mux's functional input, and
ends at the taps, which are the regional gates that TRUNK_GATES names and the
ungated tap buffers that TRUNK_UNGATED names. An arm starts at each trunk
driver or predriver (a u_mux_core.trunk_NAME or u_mux_core.pre_NAME cell) and
takes its name. The root section of each latency ends at the inputs of the
cells that the stem's last net feeds. Where the trunk inverts, the rising edge
of clk_core reaches a route cell as a fall, and the record gives that arrival.
At a register clock pin the insertion delay counts from the port edge that
rises there.

Each clock pin is traced back to its pin through the cells' clock inputs,
through a mux on its functional input (A0) in func mode and on its scan input
(A1) in shift mode, through a gate on CLK and through any other cell on A. A
clk_core pin counts under the closest tap above it, so the buffers that a gate
drives (a drive buffer and its branches, for example) belong to that gate's
region. A scan flop counts under the root mux above it. The tracing was tried
on two edited copies of the clock-tree stage. The first has a clkbuf_16
between the test mux and the arm drivers, an arm renamed, no delay pads, and a
drive buffer with one or two branch buffers behind each gate. The second has,
in addition, a clkinv_4 predriver and a clkinv_16 driver on each arm. In both
the record found every tap with the sinks of the unedited stage, and the
match check passed.

8.4 Checks
----------

A session stops with a non-zero exit, before anything is written, on any of
the conditions below.

============================================ =====================================
Check                                        Failure
============================================ =====================================
every input file readable                    a file cannot be read
SPEF header and DEF name sardinella_epic     another design
every regional gate and ungated tap reached  a tap is cut off the route
from clk_core
some route wire on met5, or with no wire on  no met5 wire, or a cell off the
the route, the trunk cells on the track      track
in func mode, every register clock pin has   pins without an arrival, or with
the arrival of some clock, every clk_core    one but no tap or another pin
pin traces to a tap, every other pin to its
own clock's pin
every tap has sinks, and clk_in and clk_out  an empty region or clock
reach some pin
every scan flop has a scan_clk arrival and   scan flops cut off in shift mode,
traces to a root mux and the scan_clk pin,   or a root with none
every root mux has scan flops
every net from a measured clock pin to the   a clock net without parasitics
sinks annotated from the SPEF
every corner and mode saved, all on one      a session missing, or the layout
layout with one route and one kind of        rewritten during the run
parasitics, the layout unchanged since
============================================ =====================================

8.5 Match check
---------------

``make trunk_record_match`` reads the record text and the layout that it names,
traces the clk_core route in that layout as the record does, and compares the
two. It fails if a net, route cell or tap of the record is missing from the
route, has another driver, master or feeding net, or has a centre more than
0.01 um from the record's, and if a net, cell or tap of the route is missing
from the record. A record with a missing section or an unparsed line fails as
well. Where the layout has changed since the record, the report says so.

The check then sets the record's figures beside the clock figures of the
sign-off run in RECORD_SIGNOFF_DIR, as its report.json gives them. It fails if
that file cannot be read or lacks clock_latency_ns, clock_skew_ns or
clock_slew_ps, and with RECORD_SIGNOFF_DIR empty it reports that nothing was
compared. The report states whether the sign-off run read a file with the same
content as the record's layout. Differences between the figures do not fail
the check. The pairs are listed below with what each side measures.

================================== ================================= ================================= =======
Sign-off figure                    Sign-off measures                 Record figure                     Same
================================== ================================= ================================= =======
clock_arrival_CLOCK_MODE_CORNER_ns mean clock arrival at the         mean late arrival at the sinks    no
                                   registers of one clock, mode and  of that clock, mode and corner,
                                   corner, macro pins left out       SRAM pins included for clk_core
clock_latency_ns                   the largest clock_arrival figure  largest mean over clocks, modes   no
                                   (so in the report of the run      and corners
                                   below)
clock_skew_ns                      spread of arrivals at the         largest skew over clocks, modes   no
                                   registers, macro pins left out    and corners
                                   (the help defines no more)
clock_slew_ps                      largest clock-pin slew at the     largest slew at a sink at the     in part
                                   typical corner, registers only    typical corner, SRAM pins
                                                                     included
port_skew_ns                       largest distance of a register    none                              no
                                   on a port path from the mean
                                   arrival
================================== ================================= ================================= =======

Sign-off extracts its own parasitics, so the figures differ by the extraction
even where the definitions agree. The clocks check of the sign-off command
alone was run on the routed layout measured for this section, with the
verdict PARTIAL, and the match check found that it had read the same layout.
The sign-off clocks check passed 11 of its 13 items and was open on the
clock-pin slew at the typical corner in both modes. Some of the pairs are given below.

============================================= ======== ======== ==========
Figure                                        Sign-off Record   Difference
============================================= ======== ======== ==========
clock_arrival_clk_core_func_ss_100C_1v60_ns   3.697    3.857    +0.160
clock_latency_ns                              3.704    3.870    +0.166
clock_skew_ns                                 0.937    0.912    -0.025
clock_slew_ps                                 160.8    165.0    +4.2
============================================= ======== ======== ==========

8.6 Cases
---------

Each case in tests/cases/trunk_record is a sed script, and
``make trunk_record_cases`` requires every check to fail on the edited file.
A case named NAME.def.sed edits the routed DEF and NAME.spef.sed the slow
corner's SPEF, and each is measured in a slow-corner session, in shift mode
where the name holds .shift. A case named NAME.stage.sed edits the DEF of
the clock-tree stage, which is measured without a SPEF. A case named
NAME.record.sed edits the record text for the match check, and the unedited
record must pass that check first. The sign-off run does not run the cases.
The failures below were seen on a routed build of the current flow and its
clock-tree stage.

=========================== ============================================ ==========================================
Case                        Edit                                         Failure seen
=========================== ============================================ ==========================================
gate_unclocked.def.sed      u_gate_fft.u_cell/CLK leaves its net         the tap fft is not reached from the
                                                                         clk_core port
out_root_cut.def.sed        u_mux_out.u_cell/A0 leaves its net           clock pins without a clock arrival that
                                                                         trace back to no port: 92, and no clock
                                                                         pin takes clk_out from its port
in_scan_cut.shift.def.sed   u_mux_in.u_cell/A1 leaves its net            scan flops without a scan_clk arrival:
                                                                         1094, and no scan flop hangs on the root
                                                                         mux u_mux_in
arm_unannotated.spef.sed    the east arm's name in the SPEF name map     clock nets without parasitics: 1, first
                            is changed                                   clk_core_trunk_east
other_design.spef.sed       the SPEF header names another design         edited.spef holds the parasitics of
                                                                         sardinella_epic_top, not of
                                                                         sardinella_epic
gate_off_track.stage.sed    u_gate_sg.u_cell is moved to y = 100 um      u_gate_sg.u_cell stands -665.34 um off
                                                                         the trunk track at y = 766.70 um
cell_moved.record.sed       the test mux's x in the record changes in    route cell u_mux_core.u_cell has moved
                            its first decimal                            (2129.800 um in the layout, 2129.00 um
                                                                         in the record)
cell_dropped.record.sed     the test mux's row leaves the record's       route cell u_mux_core.u_cell of the
                            route cells                                  layout is missing from the record
=========================== ============================================ ==========================================

8.7 Limits
----------

The following points are outside the record or were not checked.

- In each func session on the routed layout 932 drivers outside the clock nets
  have no parasitics as read. None is on a clock net, since the session checks
  that, so the figures do not depend on them.
- The clock reports that the layout flow writes with its corner views are not
  part of the record. Their constraints leave out the clk_core driving cell,
  so they give earlier arrivals than this record.
- A stage record takes every net as a wire of one layer's RC, so the trunk's
  arms are not estimated as met5. The track check looks at the cells' centres
  and not at any wire.
- The match check compares the route, its cells and taps, and not the other
  loads on the route or the figures of sections 3 to 7. Its comparison with the
  sign-off figures is a report and judges neither side.

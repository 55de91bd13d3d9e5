..
   ===========================================================================
   16-release-1.2-clock.rst  Release 1.2's core clock, runs 16 to 24
   ===========================================================================

===========================================
Runs 16 to 24: core clock for release 1.2
===========================================

Release 1.2 aims at a core insertion delay of at most 3.25 ns at the slow
corner, a skew of at most 0.3 ns and at most 150 ps of slew at the regional
gates' own clock pins at the typical corner (Design Specification, section
5.3). Each run below took one routed layout from the clock trunk stage to the
finish stage with 4 threads, on the placement of the release 1.2 netlist
(folded reserved-beat rule, bus pins in index order), and was measured by
``make trunk_record`` on its extracted parasitics. Runs 16 to 18 had no spare
cells; from run 19 the placement holds the spares. The clock changes were
working-tree changes on top of the commit given in runs/README.rst, and were
committed as 0fa63a4 after run 24. The sign-off command was not run on these
layouts, except its structure, crossings and routing checks where noted.

1 Starting point
================

Run 16 built release 1.0's clock on the new netlist and pins. It missed the
specification's own 3.5 ns, so the clock had to change in any case.

========= ====== ====== ====== ====== ======
Region    Root   Trunk  Gate   Tree   Total
========= ====== ====== ====== ====== ======
iw        0.485  0.658  0.458  1.927  3.527
sg        0.485  0.553  0.470  2.060  3.568
fft       0.485  0.552  0.372  2.069  3.477
pi        0.485  0.582  0.460  2.023  3.549
========= ====== ====== ====== ====== ======

The trees took about 2.0 ns after each gate: the tree builder gave six or seven
stages, with clkbuf_16 stages of 0.52 ns among them. The gates' clock pins saw
241 ps (iw), 181 ps (pi) and 158 ps (sg, fft) of slew at the typical corner.

2 Attempts
==========

Each run changed what the one before showed to be the cause, as listed below.

=== ======================================================== ========= ======= ========= ======= =======
Run Change                                                   Insertion Skew    Gate slew Setup   Hold
                                                             ss (ns)   ss (ns) tt (ps)   (ns)    (ns)
=== ======================================================== ========= ======= ========= ======= =======
16  release 1.0's clock                                      3.568     0.246   241       +0.435  +0.050
17  east and far-west arms as chains of two inverters        3.647     0.262   144       \-      \-
18  17, gates drive the builder's tree, SRAM pins as sinks   3.604     0.260   143       \-      \-
19  17, inverter trees by bisection, spares in placement     3.655     0.330   \-        +0.201  +0.034
20  stem under the drop, arms of odd counts, three-buffer    3.424     0.309   165       +0.367  +0.044
    SRAM chains, no balance stage past the latest sink
21  20, a fourth arm for the sequencer tap, balance 0.15 ns  3.491     0.418   \-        +0.272  +0.037
    short before routing
22  21, east arm of two inverters fed by the mux             3.307     0.344   110       \-      \-
23  22, region driver made smaller to balance sg             3.307     0.303   110       \-      \-
24  23, a second balance round on extracted wires            3.307     0.242   110       +0.700  +0.095
=== ======================================================== ========= ======= ========= ======= =======

Setup and hold are the finish stage's own figures on extracted wires (setup of
clk_core at ss, the least hold at ff). A dash marks a figure not kept: runs 17,
18, 22 and 23 were overwritten by the next run in the same folder.

Runs 17 and 18 put a repeater on the long arms. The slew at the far gates fell
to 144 ps, but the mux then drove three clkinv_16 inputs and the root grew from
0.485 to 0.606 ns, and the trees were as slow as before. Run 19 built each
gated region's tree as a tree of inverters by recursive bisection. The fft
tree fell from 2.07 to 1.61 ns, but every region was then padded to an SRAM
write clock chain of five buffers and the ECO stage rounded a whole balance
stage onto fft, so the insertion delay rose.

Run 20 moved the arms onto one stem inverter under the drop, which restored the
root, gave the SRAM chains three buffers, and kept balance stages under the
latest sink. The slowest region was then pi, behind the three-inverter east
arm (0.61 ns), and the west arm, which also reached the sequencer tap 1 mm
away, left sg and fft at 165 ps. Run 21 gave the sequencer an arm of its own;
its first build stopped in the antenna stage (a single clkbuf_4 at the end of
1,000 um of met5, ratio 11,582 against 10,842), so the seq arm became three
inverters. Its skew rose, because a balance stage chosen before routing
landed on iw late. Run 22 fed the east arm from the mux with two inverters,
which took 0.32 ns off pi's path for 0.065 ns on the others: 3.307 ns, with
the fft region latest. Its skew, 0.344 ns, came from sg, whose tree was 0.17
ns early, less than one balance stage. Run 23 made sg's driver a clkinv_8
(0.166 ns), and run 24 measured and balanced the SRAM chains a second time
after the first round's wires were routed. The structure and crossings
checks of the sign-off command passed on run 22's layout with the spares in.

3 Result
========

Run 24 meets the skew and slew targets and misses the insertion target by
0.057 ns. Its latest sinks are in fft (3.307 ns) and pi (3.294 ns), and their
paths are the root (0.584 ns), the arm with the stem (0.516 to 0.620 ns), the
gate (0.496 to 0.531 ns) and the tree (1.559 to 1.712 ns, five to seven
stages). No further change with the kit's cells inside the specification's
topology was found that takes 0.06 ns off both regions. The run's clock
settings are those of the release commit.

============================== ========= ======== ========
Figure                         Target    Run 16   Run 24
============================== ========= ======== ========
insertion delay, ss            3.25 ns   3.568 ns 3.307 ns
skew, all core sinks, ss       0.3 ns    0.246 ns 0.242 ns
gate clock pin slew, tt        150 ps    241 ps   110 ps
============================== ========= ======== ========

4 Not checked
=============

The sign-off command's timing, layout and deck checks were not run on these
trial layouts. The trial on the same base with the spare-cell ECO (section 5 of
the release record) found one mcon spacing fault at a spare group's tie net,
which the release fixes by keeping a free site beside every spare (54ed735).

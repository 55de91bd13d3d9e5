..
   ===========================================================================
   39-grade-closure.rst  Closure trials of the 85 MHz grade
   ===========================================================================

==============================================================
Runs 38 to 45: the grade's buffering, clock trees and routing
==============================================================

These runs built the grade with the 160-word output FIFO and 15 scan chains.
Run 38 placed the grade from a worktree of commit 436b7d2 with those changes,
and runs 39 to 45 built from clean clones of the commits named in the runs
table, with the working-tree changes named below on top. Every run was pinned
at 4 or 8 threads, and each figure below names its run.

1 Global routing round the out pocket
=====================================

Run 38 stopped at global routing with 11% of the die over capacity, up to
467% near (3629, 469) um, where 4,252 nets had to enter the area of x 3,250
to 3,643 um beside the image banks. Synthesis had put part of the FIFO's
160-to-1 read multiplexer into the output port, which the floorplan fences
into the out pocket, so the pocket held 3,179 cells against 1,062 and read
all 5,120 storage bits. The floorplan now keeps every unit's logic that reads
clk_core registers in pi (u_output_port.*@clk_core), and only the 32 data
nets and the read pointer cross into the pocket. Run 39 routed with 637 cells
in the pocket and clk_core setup slack of +0.844 ns at global route.

2 Sign-off of the grade
=======================

Run 39 (commit aa0c736) passed every timing check at all corners in both
modes, the bench, coverage, mutants, power and IR drop, and failed two
checks on one cut::

   setup +0.902 ns at ss (grid bank 3 read data into the FFT), hold +0.127 ns
   power 128.2 mW at tt on the workload, IR drop 0.887% on vccd1, 0.896% on vssd1
   fail rules/Cut_Spacing/mcon: 1 ... spare_sg_00_low at 844.330 602.480 um
   fail rule/ct.2: 1 of 'ct.2 : min. mcon spacing : 0.19um' at (844.33, 602.48)

The cut belongs to the router's access to the spare xor2_2 of group sg_00,
whose both inputs hang on the group's tie net. The kit's cell LEF, which the
layout read, has none of the cells' own mcon cuts, while the platform's LEF
that sign-off reads has them, so the router could not see the cut beside its
own. Routing the net again gave the same cut. Run 44 read the platform's LEF
throughout the layout and passed sign-off's routing check (6 of 6). The
trunk record of run 39 missed the insertion delay limit::

   FAIL  insertion delay           3.572 ns at ss_100C_1v60   limit <= 3.500 ns
   PASS  skew, all core sinks      0.286 ns at ss_100C_1v60   limit <= 0.600 ns
   PASS  gated share                99.1 %  at ss_100C_1v60   limit >= 90.0 %

3 Insertion delay
=================

pi's tree grew from 2,236 sinks on three levels to 5,824 on five, and every
other region is balanced to the latest. The capture clock path of a setup
report to pi's latest sink in run 39, which takes the early derate of 0.95,
reads 0.53 ns to the root mux, 0.55 ns along the east arm, 0.47 ns through
the gate, 0.30 ns through the driver and 1.36 ns through the five levels,
3.22 ns in all against 3.56 ns late. Each clkinv_16 level drives four inverter inputs of 0.041 pF and 190 to 800 um of
wire, 0.15 to 0.31 pF in all, and takes 0.23 to 0.34 ns. By the slow corner's
Liberty a level with more fanout gains back less than it costs, and a buffer
as the driver is slower (0.53 ns at 0.25 pF against 0.32 ns for clkinv_16).
The trials below were judged by the clock stage's estimate of pi's latest
sink, 3.321 ns for run 39's tree, except run 42, which was routed.

====== ============================================= =====================
Run    Tree of pi                                    pi's latest (est.)
====== ============================================= =====================
39     driver clkinv_16, fanouts 2 4 4 4 3            3.321 ns
40     three levels, 4 8 11                           3.390 ns
40     three levels, 4 4 12, up to 32 sinks a leaf    3.432 ns
41     driver clkbuf_16, four levels 4 4 4 6          3.450 ns
42     fanouts 4 4 4 4 2                              3.339 ns
43     leaves of 12 sinks                             3.342 ns
43     clkinv_16 leaves                               3.365 ns
45     cut across the axis of smaller spans           3.285 ns
====== ============================================= =====================

Run 42 also failed global routing on one set_max_delay path (-0.343 ns) and
was dropped. In run 39 one part of pi, whose sinks lay on two sides of the out
pocket, held the three latest leaves (3.55 to 3.56 ns) and the next leaf was
at 3.503 ns. Run 45's cut puts such sinks in separate parts. Both changes of
run 45 and the balance without room past the latest sink went into the grade.

4 Routed trees
==============

Run 46 built commit 96cbefe, which holds run 44's LEF, run 45's cuts and the
balance without room past the latest sink (CTS_BALANCE_TOLERANCE 0), through
routing, the views and the trunk record. Its core insertion delay at ss was
3.531 ns, with a skew of 0.370 ns, and pi was again the latest region::

   FAIL  insertion delay           3.531 ns at ss_100C_1v60   limit <= 3.500 ns
   pi         pi                         5824   5820      4    3.288    3.531    3.419    0.243      138

Its three latest leaves (3.518 to 3.531 ns) hung on one fourth-level cell
whose fourth load was the leaf of image bank 0's read clock pin at the foot
of the macro, 226 um under the cell, and the next leaf was at 3.479 ns. Run
48 gave each SRAM read clock pin a chain of its own from the gate, as the
write clock pins have, and the insertion delay rose to 3.546 ns, since the
chains of iw and sg then came in at 3.514 and 3.523 ns. Run 48 was dropped,
and release 2.0 (run 47) is run 46's layout.

5 Not checked
=============

Runs 40 to 43 and 45 were judged at the clock stage only. Run 44 ran the
flow's final report, the trunk record (insertion 3.571 ns, skew 0.437 ns at
ss) and sign-off's routing check, and neither DRC, LVS nor timing sign-off.

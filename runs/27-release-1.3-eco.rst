..
   ===========================================================================
   27-release-1.3-eco.rst  Release 1.3 as a metal-only ECO on release 1.2
   ===========================================================================

===================================================
Runs 27 and 29: release 1.3, a metal-only ECO
===================================================

Release 1.3 sets the error flag of the next image header for a reserved beat
inside an open frame, and keeps discarding one between frames without an
error (Interface specification, section 3.6). It is made as a metal-only
change from the spare cells of release 1.2's routed database (run 25). rtl/
and tb/ stay at release 1.2, and the change is two patches in eco/, for the
RTL and for the model and testbench, which make applies to a copy. It
changes no unit, memory, clock or floorplan of the Design Specification, so
the plan was not reviewed again.

Run 27 was the development build, on a copy of run 25's build folder, from
commit 346b976 and the commits up to 1ac182b. Run 29 was ``make signoff
SIGNOFF_FLAGS=--record THREADS=4`` from a clean clone of commit abe3b37 with
an empty build folder, which rebuilt release 1.2, signed it off, applied the
ECO and signed that off.

1 The change and its patch
==========================

The patched RTL was synthesized with release 1.2's script and settings, and
eco/find_patch.py compared the release's routed netlist with it on 4,096
random values of every source, with scan_en and test_mode low. One of 9,593
endpoints changed, the data input of u_parser.stream_error. No single pin
move to a tie or an existing net gives the new function.

In run 27 the spare search first ran as in release 1.2, over the nets of the
first 40 gates of the base's cone. It had not ended after 16 minutes and was
stopped. The new function needs two spares, and a search of that depth over
about 200 nets grows too large. The search now tries first the base nets that
the patched netlist's own cone reads, in either polarity, from its 12 gates
nearest the endpoint, and falls back to the wide pool only if that fails. It
then found the patch below in 3 min 43 s.

=============================== ==============================================
Item                            Patch
=============================== ==============================================
spare_iw_03_xor2_0 (xor2_2)     A = _4185_ (type bit 1), B = _3831_
                                (frame_active_q)
spare_iw_03_nor2_0 (nor2_2)     A = the xor2's output, B = u_parser._0069_
                                (a configuration beat)
moved pin                       u_parser._1594_/B1 (the a41oi before the
                                register) from u_parser._0802_ to the nor2
left in place, unloaded         u_parser._1593_ (nor3b_1), the old voltage term
=============================== ==============================================

For a voltage or reserved beat (type bit 0 set) the nor2 is high when type
bit 1 equals frame_active_q, which is a voltage beat with no frame open or a
reserved beat inside one. The sign-off command's equivalence check proves
the patched layout equal to the patched RTL.

2 Size of the change
====================

The goals of signoff/sardinella_epic_eco.toml were set from the estimate
before the layout step, and the kept layers from the base wiring of the seven
nets, which lies within li1 and met1 to met3. The patch stage routed them
again within met1 to met3 while every other net was held. The frozen
figures are given below.

================= ====== ============= ==========
Figure            Goal   Run 27        Run 29
================= ====== ============= ==========
cells_added       0      0             0
cells_removed     0      0             0
cells_resized     0      0             0
cells_moved       0      0             0
nets_rerouted     7      7             7
================= ====== ============= ==========

The [frozen] table keeps ports, pins, pin_order, outline, clock_tree,
placement and base_layers, and the layers via3, met4, via4 and met5. Both
runs passed it with no exception.

3 Timing, power and wires
=========================

make eco_change_report reads the base's and the ECO's final databases, each
on its own extracted parasitics, one corner a session. The changed
endpoint's slack and the rerouted nets are given below.

================================================ ============ ============
Item                                             Release 1.2  Release 1.3
================================================ ============ ============
u_parser.stream_error D, setup at ss_100C_1v60   +5.969 ns    +4.849 ns
u_parser.stream_error D, hold at ff_n40C_1v95    +0.402 ns    +0.403 ns
_3831_ (frame_active_q)                          63.1 um      207.0 um
_4185_                                           5.5 um       253.6 um
u_parser._0069_                                  24.0 um      182.4 um
u_parser._0802_ (unloaded in 1.3)                16.3 um      0.0 um
spare_iw_03_low (the group's tie net)            65.1 um      62.2 um
eco_net_1 (xor2 to nor2)                         none         5.3 um
eco_net_2 (nor2 to the a41oi)                    none         159.3 um
================================================ ============ ============

The spare group stands about 140 um from the parser's decoder, so three nets
grow by 140 to 250 um, and the endpoint loses 1.12 ns of its 6 ns of slack.
The block's figures of run 27 against run 25 are given below.

================================= ============ ============
Figure                            Run 25       Run 27
================================= ============ ============
setup slack at ss_100C_1v60       +0.424 ns    +0.424 ns
hold slack at ff_n40C_1v95        +0.086 ns    +0.087 ns
power                             98.918 mW    98.919 mW
static IR drop                    0.71%        0.71%
core insertion delay, skew (ss)   3.326, 0.220 3.326, 0.220
================================= ============ ============

4 Run 27's sign-off and checks
==============================

Run 27's ECO sign-off gave ``SIGNOFF FAIL sardinella_epic-eco (not signed
off): 26 passed; failed: bench, coverage, mutants, gatesim, record``. frozen,
equiv, timing, routing, antenna, DRC and LVS passed. The ECO's sources had
been made before the bench patch existed, and make eco_signoff did not make
them again, so the bench, coverage, mutant and gate-level runs used release
1.2's testbench on the patched RTL, and failed in the malformed run on image
3 (error 1, expected 0), as they must. make eco_signoff now makes the patched
sources first. The record check failed because runs/signoff.csv held no rows
of the ECO's configuration, which run 29's --record writes.

The project's checks passed on run 27's layout: scan shift (12 of 12 chains),
four-state reset, the trunk record (strict, 0 of 3 targets missed), the views
check and the floorplan check with the two spares counted as taken. Without
that list the floorplan check failed on them (4 spare inputs off the tie
net, 2 outputs with a load), as it must. make mask_diff found six masks
changed and no base layer (integration notes, section 13).

5 Run 29
========

Run 29 ran from 06:35 to 08:55, beside the spare flop trials (runs 30 and
31), and every step passed. Its lines are given below::

   SIGNOFF PASS sardinella_epic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sardinella_epic-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   spares: 43 groups, 559 cells, 2 taken by the ECO (spare_iw_03_nor2_0 spare_iw_03_xor2_0)
   PASS  no base layer differs, as a metal-only change requires
   mask_diff: 6 layers differ (base layers: 0)
   signoff: every step passed

The lock check passed in both configurations (2 of 2 items for the block, 1
of 1 for the ECO). The project's checks passed on both layouts: scan shift
of 12 chains, the four-state reset check on the RTL and the netlist, the
trunk record (strict, 0 of 3 targets missed) and its match, the floorplan,
pin and spare check on the placed and routed base and on the routed ECO,
and the view check of every view of both. The ECO's bench, coverage (100% of
lines and branches), gate-level and mutant checks (29 of 30, 19 of 20 in
control logic) ran on the patched sources. The layouts are those of run 27,
byte for byte: release 1.2's final DEF equals run 25's, and the ECO's patch
and final DEF equal run 27's, so the figures of sections 2 and 3 stand for
run 29 too. runs/signoff.csv was renewed with the ECO's rows.

The ECO's trunk record differs from the base's by 1 ps at most, on the pads
of the far west arm and at the input tap, and the insertion delay (3.326 ns)
and skew (0.220 ns) at ss are unchanged. The cause of the 1 ps, in the
extracted parasitics of an unchanged clock net, was not traced. It names
its commit as abe3b37 "with uncommitted changes", because the base's sign-off
had renewed runs/signoff.csv in the clone by then.

Release 1.2's rebuild took 8 minutes and its sign-off 55, the ECO's layout
5 minutes and its sign-off 51, and the project's checks 8 and 10 minutes.

6 Not checked
=============

The change's own slack and wires come from OpenROAD's static timing on the
flow's extracted parasitics, not from the sign-off command, which reports
only the worst paths. No bench ran on the gate-level netlist beyond the
sign-off command's own gate-level check.

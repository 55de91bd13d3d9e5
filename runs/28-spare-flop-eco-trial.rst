..
   ===========================================================================
   28-spare-flop-eco-trial.rst  Spare flop ECO trials on release 1.2
   ===========================================================================

==========================================================
Runs 28, 30, 31 and 32: a new register on a spare flop
==========================================================

Runs 28, 30 and 31 ran on a copy of run 25's flow folder, with the working
tree of commit c70fe61 and the spare-flop changes of the ECO scripts on top.
Run 32 repeated run 31 on the scripts as committed, which also hold release
1.3's search of the patched cone's nets first (section 6). The
change of tests/cases/eco_trial_new_cell makes a second reserved beat right
behind the first set the error flag of the next image header, which needs
one new register (u_parser.reserved_q, an enable flop of synthesis). Each
run built in a folder of its own::

   make eco ECO_SPARES=1 ECO_PATCH_DIR=tests/cases/eco_trial_new_cell ECO_DIR=build/eco_trial_new_cell_2 THREADS=4
   make eco_signoff ECO_SPARES=1 ECO_PATCH_DIR=tests/cases/eco_trial_new_cell ECO_DIR=build/eco_trial_new_cell_2 \
     ECO_CONFIG=tests/cases/eco_trial_new_cell/sardinella_epic_new_cell.toml \
     ECO_SIGNOFF_ONLY=frozen,equiv,timing,routing,antenna,drc,lvs ECO_SIGNOFF_OUT=build/eco_trial_new_cell_2_signoff THREADS=4

Run 28 (build/eco_trial_new_cell) failed the electrical check, run 30
(build/eco_trial_new_cell_2) passed every check asked for, and run 31 was
``make eco_trials THREADS=4 TRIAL_BUILD=build/trials`` over all three cases.

1 Patch
=======

The netlist comparison found one changed register input
(u_parser.stream_error/D) and one register that the base lacks. The
register belongs to area iw (u_parser.* among the iw members), whose four
groups hold eight free spare flops. Its next state holds wherever it reads
its own output, so it takes the group's mux with its output on the hold
side, a nand2 for the enable and a nand2 and an inverter for the data. The
error flag's term takes the flop's output through an o21ai and an inverter
beside the a21oi of run 26. Every spare came from group iw_03, the one
nearest the change, as listed below.

=========== ==================== ==========================================
Patch cell  Spare                Function
=========== ==================== ==========================================
eco_spare_1 spare_iw_03_a21oi_0  reserved beat popped, as in run 26
eco_spare_2 spare_iw_03_o21ai_0  that term gated by the new register
eco_spare_3 spare_iw_03_inv_0    onto pin B1 of u_parser._1594_
eco_spare_4 spare_iw_03_nand2_0  data of the new register
eco_spare_5 spare_iw_03_inv_1    data of the new register
eco_spare_6 spare_iw_03_nand2_1  enable of the new register (beat popped)
eco_spare_7 spare_iw_03_mux2_0   hold or load
eco_spare_8 spare_iw_03_dfrtp_0  u_parser.reserved_q
=========== ==================== ==========================================

The layout step traced the clock of u_parser.antenna_q[0] (a register with
the new one's clock and reset in the patched netlist) back to u_gate_iw and
took the nearest leaf of that tree. The reset pin took the net of the
nearest register on the same reset tree::

   clock of eco_spare_8 spare_iw_03_dfrtp_0    leaf u_gate_iw_tree_1_2_2 of u_gate_iw.tree_1_2_2 (sky130_fd_sc_hd__clkinv_8), 17 sinks, 5.9 um away
   reset of eco_spare_8 spare_iw_03_dfrtp_0    net net3679 of u_position.cell_valid_q$_DFF_PP0_, 11.5 um away
   clock net routed again u_gate_iw_tree_1_2_2: 40 of 85 base shapes kept, 87 shapes after

The leaf kept its wire into the router, but the router's incremental session
removes the wires of every net whose pins change, so the whole leaf was
routed again, on li1 to met2 as in the base, and 40 of its 85 shapes came
back where they were. No other clock net was touched.

The estimate and the layout agree, and the goals of the sign-off
configuration were set from the estimate.

=================== ======== ===== ======
Figure              Estimate Goal  Trial
=================== ======== ===== ======
cells added         0        0     0
cells removed       0        0     0
cells resized       0        0     0
cells moved         0        0     0
spare cells used    8        -     8
nets routed again   19       19    19
=================== ======== ===== ======

2 Checks of run 30
==================

The sign-off command gave the verdicts below. The frozen check allowed the
one clock tree change listed under its exceptions (spare_iw_03_dfrtp_0).
_4177_ lost a met4 stretch when it was routed again on met1 to met3, so met4
is not among the kept layers.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  parasitics   3 of 3 items passed, 351 s
   PASS  electrical   19 of 19 items passed, 354 s
   PASS  slack        45 of 45 items passed, 361 s
   PASS  corners      12 of 12 items passed, 361 s
   PASS  frozen       10 of 10 items passed, 404 s
   PASS  clocks       13 of 13 items passed, 479 s
   PASS  constrained  19 of 19 items passed, 480 s
   PASS  exceptions   3 of 3 items passed, 480 s
   PASS  sdc          25 of 25 items passed, 480 s
   PASS  routing      6 of 6 items passed, 617 s
   PASS  lvs          11 of 11 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 2768 s
   SIGNOFF PARTIAL sardinella_epic-eco-new-cell (not signed off): 14 passed; not run: lock, design,
   bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, power,
   ir, rebuilt, levels, goals, faults, record

The verdict is PARTIAL because only these checks were asked for. The
frozen check's figures were 0 cells added, removed, resized or moved and 19
nets routed again, which meet the goals, although the goals check itself was
not among those asked for. make eco took 5.5 minutes and the sign-off 46
minutes, most of it in DRC, beside other runs on the machine.

The worst paths of the design are those of run 25 (setup +0.424 ns at the
slow corner, hold +0.086 ns at the fast corner). The worst slacks at the new
register and at the error flag are given below, in ns.

=================================== ============ ========== ============
Endpoint                            Check        ss_100C    ff_n40C
=================================== ============ ========== ============
spare_iw_03_dfrtp_0/D               setup        +3.223     +10.195
spare_iw_03_dfrtp_0/D               hold         +1.046     +0.289
spare_iw_03_dfrtp_0/RESET_B         recovery     +7.674     +11.036
spare_iw_03_dfrtp_0/RESET_B         removal      +3.641     +1.299
u_parser.stream_error/D             setup        +4.573     +10.456
u_parser.stream_error/D             hold         +1.517     +0.390
=================================== ============ ========== ============

3 Clock figures
===============

The new flop's clock pin and the leaf's other 17 sinks are given below, from
OpenROAD's static timing on the ECO's final DEF and the views' extracted
parasitics of each corner, against the same analysis of run 25's layout.

============ ========== ============ ============ ======= =============
Corner       Pin slew   Sinks before Sinks after  Change  Sink slew
============ ========== ============ ============ ======= =============
ss_100C_1v60 117.2 ps   3.2273 ns    3.2316 ns    +4.2 ps 112.0 to 117.2
tt_025C_1v80 74.1 ps    1.7826 ns    1.7852 ns    +2.5 ps 71.3 to 74.1
ff_n40C_1v95 57.3 ps    1.2042 ns    1.2060 ns    +1.8 ps 55.2 to 57.3
============ ========== ============ ============ ======= =============

Arrivals are the mean over the other sinks. The largest change at one sink
is 5.0 ps at the slow corner, below the 8 ps of the specification's
estimate. The trunk record of the ECO's layout (make trunk_record with
FLOW_DIR set to the ECO's flow folder, RECORD_STRICT=1) counts the new sink:
677 iw sinks against 676, 7,581 core flops and 7,486 behind gates (98.7%).
The insertion delay stays 3.326 ns and the skew 0.220 ns at the slow corner,
because the iw region's latest sink is elsewhere. The iw mean moves by 1 ps
at most.

The floorplan, pin and spare check failed on run 28's layout, with the taken
spares as broken free ones::

   FAIL  spare inputs off their group's tie net: 17, first spare_iw_02_mux2_0/A0 spare_iw_02_mux2_0/A1 spare_iw_02_mux2_0/S
   FAIL  spare outputs with a load: 7, first spare_iw_02_mux2_0/X spare_iw_03_a21oi_0/Y spare_iw_03_dfrtp_0/Q
   FAIL  spare flops with a scan pin or a clock: 1, first spare_iw_03_dfrtp_0

The check now takes the spares that the patch stage reports as taken
(CHECK_SPARES_USED), as for release 1.3, and holds only the others to the
free-spare rules. Its result on run 32's layout is given in section 6.

4 Run 28
========

Run 28 gave the error flag's term a spare mux, with the moved pin's own net
(u_parser._0802_, driven by a nor3b_1) on its other input. That net then ran
about 170 um to group iw_03, and the electrical check failed::

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_parser._1593_/Y 1.651 ns (at most 1.469), spare_iw_03_mux2_0/A0 1.651 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_parser._1593_/Y 31.84 fF (at most 27.48)

It also took a second group's mux for the register's enable. The patch
search now tries gates on the term's own nets and the flop's output before
it takes a mux, and it saves the group's one mux for the enable. Run 30's
patch uses one group and carries no weak net to it. Its other checks had
passed (equivalence, frozen, slack, routing, antenna); DRC and LVS were
stopped once the failure was known.

5 Run 31
========

Run 31 took the three cases in name order, each in a folder of its own
under build/trials, with TRIAL_CHECKS at frozen, equiv, timing, routing,
antenna, drc and lvs. The results are listed below.

========================= ============================================== =============
Case                      Result                                         Time
========================= ============================================== =============
eco_trial                 built on spares and passed every check asked   07:13 to 08:02
                          for, with timing for the first time (14 of 14)
eco_trial_many_registers  stopped, as it must, with the message below    08:02 to 08:03
eco_trial_new_cell        built on spares and passed every check asked   08:03 to 08:52
                          for (14 of 14)
========================= ============================================== =============

The estimate of eco_trial is the same, line for line, as that of the
scripts before this change, so the search for gates alone did not move.
The third case stopped with::

   find_patch: no spare patch: the change adds 12 registers, and the 4 spare groups of area iw hold 8 spare flops

Its change is a 12-bit shift register of reserved beats, whose full run
sets the error flag. Note that the netlist comparison sees no changed
endpoint in that case, because twelve reserved beats in a row turn up in
almost none of its 4,096 random patterns, so the register count is checked
first.

The new register's patch, estimate and layout report were those of run
28, line for line, and make eco_trials ended with "eco_trials: every trial
behaved as expected" after 99 minutes.

6 Run 32
========

Run 32 is ``make eco_trials THREADS=4 TRIAL_BUILD=build/trials`` on the
scripts of commit f01e9c2 (eco_trial's search ran on the merged scripts just
before that commit, which search alike for a change without registers), whose spare search also tries the patched cone's nets
first for a change without new registers (release 1.3's search). With new
registers it searches as in runs 30 and 31, and the patch file of
eco_trial_new_cell that find_patch writes on those scripts equals run 31's
line for line. On release 1.3's change they write run 29's patch file with
one more line (an empty patch_area), and the patch stage then gave run 29's
final DEF byte for byte. The results of run 32 are given below.

========================= ============================================== =============
Case                      Result                                         Time
========================= ============================================== =============
eco_trial                 built on spares and passed every check asked   08:54 to 09:43
                          for (14 of 14)
eco_trial_many_registers  stopped, as it must, with run 31's message     09:43 to 09:44
eco_trial_new_cell        built on spares and passed every check asked   09:13 to 10:02
                          for (14 of 14, frozen 10 of 10 with its one
                          exception, 19 nets), in build/trials32
========================= ============================================== =============

eco_trial's patch is no longer run 26's. The search over the patched cone's
nets finds a two-spare tree (spare_iw_03_a21oi_0 and spare_iw_03_xor2_0 on
u_parser._1595_/B1_N, 7 nets) before the wide search would reach the
one-spare tree of run 26 (6 nets), because it tries every size of tree on
the nearer nets first. The trial's goals were set again from the new
estimate (7 nets). The search thus does not always find the smallest patch,
which is listed in the README.

make eco_trials had started eco_trial_new_cell at 09:43, and it was stopped
there. That case was run instead by the two make commands that eco_trials
uses for it, in build/trials32, started at 09:13 beside the other two::

   make eco ECO_SPARES=1 ECO_PATCH_DIR=tests/cases/eco_trial_new_cell ECO_DIR=build/trials32/eco_trial_new_cell THREADS=4
   make eco_signoff ECO_SPARES=1 ECO_PATCH_DIR=tests/cases/eco_trial_new_cell ECO_DIR=build/trials32/eco_trial_new_cell \
     ECO_CONFIG=tests/cases/eco_trial_new_cell/sardinella_epic_new_cell.toml \
     ECO_SIGNOFF_ONLY=frozen,equiv,timing,routing,antenna,drc,lvs ECO_SIGNOFF_OUT=build/trials32/eco_trial_new_cell_signoff THREADS=4

Its patch file and final DEF equal run 30's byte for byte, so the clock
figures of section 3 hold for run 32.

The floorplan, pin and spare check takes the spares that the patch stage
reports as taken (CHECK_SPARES_USED), as make signoff does for release 1.3.
On run 30's layout, which run 32's equals, it gave::

   spares: 43 groups, 559 cells, 8 taken by the ECO (spare_iw_03_a21oi_0 spare_iw_03_dfrtp_0 spare_iw_03_inv_0 spare_iw_03_inv_1 spare_iw_03_mux2_0 spare_iw_03_nand2_0 spare_iw_03_nand2_1 spare_iw_03_o21ai_0)
   all floorplan and scan checks passed

Without the list it failed, as it must::

   FAIL  spare inputs off their group's tie net: 18, first spare_iw_03_a21oi_0/A1 spare_iw_03_a21oi_0/A2 spare_iw_03_a21oi_0/B1
   FAIL  spare outputs with a load: 8, first spare_iw_03_a21oi_0/Y spare_iw_03_dfrtp_0/Q spare_iw_03_inv_0/Y
   FAIL  spare flops with a scan pin or a clock: 1, first spare_iw_03_dfrtp_0

7 Not checked
=============

The change's testbench was not run: the case holds the RTL patch alone, and
the model and bench expectations for a pair of reserved beats were not
written. Coverage, power and the scan shift and reset checks were not run on
the ECO's layout. The trunk record match passed on run 30 (22 nets, 21 cells
and 7 taps on the route, and the sign-off figures beside it). The new
register is on no scan chain, so scan does not test it, and it adds one
sink that scan_clk reaches outside the chains.

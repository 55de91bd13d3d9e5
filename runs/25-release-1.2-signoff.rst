..
   ===========================================================================
   25-release-1.2-signoff.rst  Clean sign-off of release 1.2, and its ECO trial
   ===========================================================================

=====================================================
Runs 25 and 26: release 1.2 and its spare-cell trial
=====================================================

Run 25 was ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in a clean clone
of commit dbf55d1 beside the project's folder, with an empty build folder. It
rebuilt every stage, signed the layout off and ran the project's own checks
in 90 minutes, while CI ran on the same commit for its first 22 minutes and
the ECO trial (run 26) from its 14th minute on. The
sign-off command's verdict was::

   SIGNOFF PASS sardinella_epic: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The lock check passed (2 of 2 items). The record check is not applicable to a
run with --record, which renewed runs/signoff.csv with the figures below. eco/
holds no patch, so make signoff built no ECO and said so.

The project's own checks then passed on the routed layout: scan shift of all
12 chains (12 passed, 0 failed), the four-state reset check on the RTL and the
routed netlist, the trunk record with RECORD_STRICT=1 and its match, and the
floorplan, pin and spare check on the placed and the routed layout, the last
with its note that the spares' fences are not checked on a routed layout.
make signoff ended with "signoff: every step passed". ``make views_check`` on
the run's views failed at the release commit on the constraint files, whose
check listed the 86 spare flops' tied clock pins as unclocked. The check was
corrected to leave out clock pins on a tie cell's net (commit 9adaa1f, with a
case in which the constraints lose clk_core and 7,594 pins stay unclocked),
and then passed on every view of the run, its cases failing as they must.

1 Figures
=========

The figures of release 1.0 (run 13) and release 1.2 (run 25) are set side by
side below, from the sign-off command's report and the trunk record.

======================================== ======================== ========================
Figure                                   Release 1.0 (run 13)     Release 1.2 (run 25)
======================================== ======================== ========================
sign-off checks passed                   28                       29 (lock included)
setup slack, ss                          +1.214 ns                +0.424 ns
hold slack, ff                           +0.064 ns                +0.086 ns
clock pin slew at registers, tt          106.1 ps                 106.7 ps
core insertion, ss, tt, ff               3.440, 1.891, 1.260 ns   3.326, 1.853, 1.249 ns
core skew, ss, tt, ff                    0.235, 0.160, 0.122 ns   0.220, 0.174, 0.143 ns
gate clock pin slew, tt                  240 ps                   109 ps
gated share                              98.7%                    98.7%
synthesized cells                        39,338                   39,388
placed cells, logic and spares           46,340 and none          46,042 and 559
cell area                                538,039 um2              537,741 um2
utilization                              49.7%                    49.7%
power, IR drop                           98.0 mW, 0.70%           98.9 mW, 0.71%
mutants caught                           29 of 30, 19 of 20       29 of 30, 19 of 20
DRC, LVS, router                         clean, clean, 0          clean, clean, 0
======================================== ======================== ========================

The worst setup path at the slow corner runs from an output register of the
FFT's last stage to a squarer register of power lane 0 in pi
(u_fft.g_path[0].u_path.g_stage[4].u_stage.out_q[13] to
u_power.g_lane[0].u_lane.im_high_low_q[15], +0.424 ns). Release 1.0's worst
path was of the same kind, with +1.214 ns. The core reset's recovery checks at
the input FIFO's read control, from the reset synchronizer over about 5 ns of
repair buffers across the band, have +6.878 ns. The setup report lists their
group first, ahead of clk_core. The loss of 0.79 ns lies at the crossing into
pi and in the lane's squarer and adders, while the lead of the capture clock
over the launch clock changed by 0.02 ns (runs/25-setup-path.rst). The same
netlist with release 1.0's clock (run 16) came to +0.435 ns in the finish
stage's own report. No path fails.

2 Spare-cell ECO trial (run 26)
===============================

``make eco_trials THREADS=4 TRIAL_CHECKS=frozen,equiv,drc,lvs,routing,antenna``
ran on a copy of run 25's flow folder in a second clone of dbf55d1, in 56
minutes. Its first case (tests/cases/eco_trial) makes a reserved beat set the
error flag again, as release 1.0 did. The netlist comparison found the one
changed register input (u_parser.stream_error/D), no metal-only patch, and a
patch of one spare: spare_iw_03_a21oi_0 of the parser's group takes the
reserved-beat term onto pin B1 of u_parser._1594_. The rerouted nets use li1
and met1 to met3 only. The sign-off configuration's goals were set from the
estimate before the layout step, and the frozen check keeps the ports, pins,
pin order, outline, clock tree, placement and base layers, and every wire and
via on via4 and met5.

=================== ======== ===== ======
Figure              Estimate Goal  Trial
=================== ======== ===== ======
cells added         0        0     0
cells removed       0        0     0
cells resized       0        0     0
cells moved         0        0     0
nets routed again   6        6     6
=================== ======== ===== ======

The checks gave::

   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL sardinella_epic-eco-trial (not signed off): 6 passed

The verdict is PARTIAL because only the six checks were asked for. The second
case (tests/cases/eco_trial_new_cell) makes two reserved beats in a row set the
flag, which needs a new register. The spare path stopped, as it must::

   find_patch: no spare patch: the change adds 1 register
   (u_parser.reserved_q$_DFFE_PP0P_), and a spare flop would take a clock net,
   which a metal-only change never touches

A first trial, on a build of commit 09d5409 before the release, had passed the
frozen, equivalence, LVS and antenna checks but failed DRC (ct.2) and the
routing check (mcon spacing) at the tie net of spare group fft_08, about 1.2
mm from the patch. The same fault stood in that base alone: two abutting
spares on one tie net left their contacts too close. The release keeps a free
site beside every spare (commit 54ed735), and run 26 found no fault.

3 Not checked
=============

The trial's testbench, coverage, timing and power checks were not run by the
sign-off command. Its bench patch was run by hand before the release: all 12
runs passed on the patched RTL, and the malformed run failed with either patch
alone. No spare flop was clocked. CI passed on commit dbf55d1 in 22.4 minutes,
sharing the machine with run 25.

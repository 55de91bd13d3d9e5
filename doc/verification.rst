..
   ===========================================================================
   verification.rst  Testbench, model and the project's own checks
   ===========================================================================

=================================
sardinella-epic: Verification
=================================

1 Reference model and testbench
===============================

The reference model (package sardinella_model_pkg) follows the Interface
specification bit for bit: configuration in stream order, the frame and
integration rules, scatter with saturation in antenna order, the transform,
the image sums, and the word order and header. It was written from the
specification before the RTL was available to its author, and checked against
an independent implementation on random streams and against a floating-point
DFT divided by 32, within the rounding bound of the halving stages.

The self-checking testbench (sardinella_epic_tb) drives all three functional
clocks and scan_clk at their periods and compares every output word with the
model. Its runs are listed below, with the simulation time of each in the run
of the sign-off command's bench check at commit 'Add a test-mode run and a
core-reset sweep across image formation to the bench'.

================== ======== ==================================================================
Run                Time (s) Content
================== ======== ==================================================================
workload           0.7      36 frames at full input rate, length 2, out_ready high; prints
                            FIGURE frame_cycles
conflicts          0.3      shared cells at forwarding distances 1, 2, 3, 4 and more,
                            overlapping footprints, wrap at the grid edge, saturated cells
config             0.4      table and scale writes between and inside frames, length changes
                            4 to 8 and 8 to 2 after four frames, lengths 0 and 1
stalls             0.7      random out_ready, the last 70 pixels held, stalls of 120 to 900
                            cycles at the header, mid-image and the last pixel
reset_in           0.3      rst_in_n after a header and three voltage beats, while idle, with
                            frames in process, each followed by a beat in the first cycle
reset_core         1.9      rst_core_n in mid-traffic and with a word presented, and a sweep
                            of 28 resets, one a core cycle, across the forming of an image
reset_out          0.3      rst_out_n in mid-readout, on a presented word and while idle
malformed          0.6      reserved beats, unused opcodes, stray voltage beats, short frames
                            and a missing voltage beat
saturation         1.8      saturated cells, the largest transform inputs, and a 129-frame
                            integration that saturates an image sum
random (seeds 1,2) 0.3, 0.5 random input gaps, out_ready high 70% of cycles, lengths 2 to 4
test_mode          0.4      test_mode high, scan_en low: scan_clk drives every clock root
================== ======== ==================================================================

The bench asserts the valid/ready rules on both streams. The RTL asserts that
no memory port gets two requests in one cycle and that no macro is accessed
while its region's gate is closed. Every check of the bench was seen to fail on
a deliberately wrong copy of the model, the bench or a stand-in design.

2 Coverage and mutants
======================

The sign-off command's coverage and mutant checks gave the figures below in
the whole sign-off run 05 (commit 64bcb5c).

==================================== ==================== ===============
Figure                               Result               Bar
==================================== ==================== ===============
lines covered                        681 of 681 (100%)    90%
branches covered                     316 of 316 (100%)    90%
mutants caught, all modules          28 of 30             26 of 30
mutants caught, control logic        18 of 20             14 of 20
==================================== ==================== ===============

Four mutants survive, and a fifth survived an earlier draw until the command
set it aside by its rule for RAM pins. No port-level test can show them, for
the reasons given below, and each reason was also checked in a probe
simulation.

====================================================== ==================================================
Survivor                                               Why no port shows it
====================================================== ==================================================
u_image_bank0.read_issued_q stuck at 1                 The macro's read port holds its data until the
                                                       next read, so reloading the capture register in
                                                       every cycle writes the same word.
u_sequencer.readout_start without reset                The core reset is released through its
                                                       synchronizer, so the first edge after release
                                                       clears the pulse. Only a reset shorter than a
                                                       scan_clk period in test mode with scan_en high
                                                       shows it, which the specification leaves open.
u_readout.bank stuck at 0 in the bank 0 read enable    The extra read repeats the previous address on
                                                       bank 0 and its data is never selected.
u_position.busy stuck at 0                             The parser's busy and the later pipeline stages
                                                       cover every antenna, because antennas arrive in
                                                       groups of eight.
u_readout.active held high after an image              The readout count stays at 1,024, so the FFT
                                                       hold is never true; only the pi gate stays open,
                                                       which changes power and not the outputs.
====================================================== ==================================================

3 The project's own checks
==========================

The checks that the sign-off command does not make are the project's own.
Each was seen to fail on the bad input named below. In run 05 the scan shift,
four-state and floorplan checks passed on the routed netlist and DEF, and the
trunk record missed its insertion delay and skew targets.

=================== ================================================ =============================================
Check               What it does                                     Bad input that fails it
=================== ================================================ =============================================
make equiv          proves the placed netlist equal to the RTL,      a flop fed back to itself (ended undecided,
                    scan_en held low                                 which counts as a failure; not kept as a
                                                                     standing case because it takes 13 minutes)
make scan_shift     traces the 12 chains from the netlist and        tests/cases/scan_shift: crossed chain links,
                    flushes zeros, ones and random bits through      and the reset bypass turned off
                    each at scan_clk, watching every reset net
make reset_known    runs the RTL and the placed netlist in four      tests/cases/reset_known: out_valid without
                    states and fails on an unknown in_ready,         its reset
                    out_valid or scan_out after reset
make check          holds the placed design and the flow settings    tests/cases/bad_floorplan.tcl
                    to the floorplan and scan targets
make trunk_record   reports the trunk, its taps, per-region          tests/cases/trunk_record
                    insertion delay and skew at every corner, and
                    the gated-flop share
=================== ================================================ =============================================

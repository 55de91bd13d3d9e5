..
   ===========================================================================
   47-release-2.0-signoff.rst  Sign-off of release 2.0, the 85 MHz grade
   ===========================================================================

=============================================
Run 47: release 2.0 signed off at 85 MHz
=============================================

Run 47 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean
clone of commit 96cbefe with an empty build folder. It rebuilt every stage
from synthesis, ran the whole sign-off of sardinella_epic_85 and the
project's own checks. Its flow stages equal those of run 46, the trial of
the same commit at the same thread count. CI ran at the same commit beside
it and passed in 26 minutes.

1 Verdicts
==========

The sign-off command's last line and the project's steps were::

   SIGNOFF PASS sardinella_epic_85: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_frame_cycles=1158 synth_cells=51179 power_mw=127.71 setup_slack_ns=0.97441 hold_slack_ns=0.12859 max_delays_ns=11.5
   scan_shift: 15 passed, 0 failed
   reset_known: RESET KNOWN PASS (RTL and netlist)
   FAIL  insertion delay           3.531 ns at ss_100C_1v60   limit <= 3.500 ns
   PASS  skew, all core sinks      0.370 ns at ss_100C_1v60   limit <= 0.600 ns
   PASS  gated share                99.1 %  at ss_100C_1v60   limit >= 90.0 %
   check_placed, check_routed: all floorplan and scan checks passed
   views_check: every view passed
   signoff: failed: trunk_record

The trunk record's match passed: its route equals the layout's, and sign-off's
mean clock arrival of clk_core at ss (3.231 ns) lies 0.139 ns under the
record's (3.370 ns), which reads the flow's own parasitics.

2 Path families before and after
================================

The families of clk_core under +1.6 ns at ss are listed below, for release
1.2 at 75 MHz (run 33) and release 2.0 at 85 MHz (run 47), both from ``make
path_families`` on the routed layout with sign-off's slow-corner parasitics.
Slack through an SRAM is an estimate. A dash marks a family that has no
endpoint under +1.6 ns in that run.

=========================================== ============ ============ ============
Family (launch to capture)                  Region       Run 33       Run 47
                                                         (13.333 ns)  (11.765 ns)
=========================================== ============ ============ ============
FFT last stage to power lane                fft to pi    +0.424 (18)  +0.974 (30)
grid bank ports to FFT stage                sg to fft    +0.531 (15)  +1.166 (8)
grid bank 3 read data to FFT stage          row to fft   +0.539 (14)  +1.076 (13)
grid bank 1 read data to FFT stage          row to fft   \-           +1.001 (10)
FFT stage to eighth-turn multiplier         fft          +0.639 (24)  +1.152 (19)
FFT stage to FFT stage                      fft          +0.669 (75)  +1.162 (52)
FFT stage to general multiplier             fft          +0.721 (16)  +1.191 (15)
inside the general multiplier               fft          +0.723 (172) +1.144 (151)
position unit                               iw           +0.772 (20)  +1.200 (16)
FFT path control to FFT stage               fft          +0.888 (14)  +1.168 (20)
inside the eighth-turn multiplier           fft          +1.058 (8)   +1.226 (14)
table to position multiplier                row to iw    +1.165 (5)   +1.306 (3)
power lane                                  pi           +1.209 (5)   +1.286 (6)
scatter lane                                sg           +1.240 (23)  +1.203 (39)
image bank 1 read data to power lane        row to pi    +1.311 (1)   +1.188 (3)
grid bank 3 read data to scatter lane       row to sg    +1.511 (3)   \-
grid bank 2 read data to scatter lane       row to sg    \-           +1.588 (1)
position unit to its multipliers            iw           +1.488 (1)   +1.287 (7)
inside the position multipliers             iw           \-           +1.445 (4)
input FIFO read pointer to configuration    iw           \-           +1.535 (6)
=========================================== ============ ============ ============

Most families gained slack at the shorter period, since the repairs at 85
MHz sized and buffered paths that met 75 MHz untouched. The scatter lane and
image bank 1's read data into the power lanes lost 0.04 and 0.12 ns, and a few
families of the position unit and the input stage came under +1.6 ns. The
figures count endpoints in brackets, and the table to position multiplier row
joins the two multipliers. Sign-off's own worst setup slack is +0.974 ns.

3 Block figures
===============

The block's figures are listed below for release 1.2 (run 25, as rebuilt in
run 33) and release 2.0 (run 47).

==================================== ===================== =====================
Figure                               Release 1.2 (75 MHz)  Release 2.0 (85 MHz)
==================================== ===================== =====================
setup slack at ss (sign-off)         +0.424 ns             +0.974 ns
hold slack at ff (sign-off)          +0.086 ns             +0.129 ns
synthesized cells                    39,395                51,179
logic cells placed, final report     46,042                79,264
utilization, floorplan and final     46.0%, 49.7%          49.2%, 55.4%
die area                             4,347,095 um2         4,347,095 um2
power at tt, workload                98.9 mW               127.7 mW
static IR drop, vccd1 and vssd1      0.71%                 0.88%, 0.89%
core insertion delay at ss           3.326 ns              3.531 ns
core skew at ss                      0.220 ns              0.370 ns
core flops behind regional gates     98.7%                 99.1%
scan chains, longest                 12, 843 flops         15, 931 flops
spare cells                          559 in 43 groups      559 in 43 groups
==================================== ===================== =====================

The placed cell count includes the antenna diodes, which the grade's repair
adds in place of load gates.

4 Missed and unchecked
======================

The trunk record's insertion delay misses the limit (runs/39-grade-closure.rst),
so make signoff ends with that step failed. DRC does not check density, and
the SRAMs are black boxes to it.

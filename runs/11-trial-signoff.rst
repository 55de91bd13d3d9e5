..
   ===========================================================================
   11-trial-signoff.rst  Whole sign-off of a trial of the rebuilt clock
   ===========================================================================

====================================
Run 11: trial sign-off
====================================

make signoff rebuilt every stage from an empty build folder of a copy of the
working tree after commit 04a1a81, with the met5 straps run to the block's
edge and the testbench of that commit, and ran the whole sign-off and the
project's own checks in 65 minutes. The clock was that of run 10, without the
balance on extracted wires. The sign-off command passed 27 checks and failed
two, both on records rather than on the design.

=================== ======================== ========================
Figure              Run 05                   Run 11
=================== ======================== ========================
checks passed       28                       27
setup slack         +0.899 ns                +1.241 ns
hold slack          +0.020 ns                +0.109 ns
clock pin slew, tt  160.8 ps (fail)          within 150 ps
power               96.2 mW                  97.9 mW
drc, lvs            clean, clean             clean, clean
core insertion, ss  4.499 ns                 3.426 ns
core skew, ss       0.882 ns                 0.609 ns
=================== ======================== ========================

The clocks check failed only on the pending row of the clock slew, which
nothing failed under any more ("remove the row"), and the record check on
two figures that moved against runs/signoff.csv (setup slack 1.241 against
0.899 ns, 3,862 excepted endpoints against 3,860). Both are settled by
clearing signoff/pending and renewing the record in the closing run. DRC
passed with the longer met5 straps, and LVS with the straps as the supply
pins.

Of the project's own checks, scan shift, the four-state reset check and the
floorplan check of the placed layout passed. The trunk record passed the
insertion delay (3.426 ns) and the gated share (98.7%) and missed the skew
(0.609 ns), which the balance on extracted wires of runs 12a to 12c then
cut to 0.235 ns. The match check stopped because make signoff did not pass
the record file's path to it, and the floorplan check of the routed layout
counted the three arms as signal nets on met5, because it looked for the X
pin of a buffer where the arms are now driven by inverters (pin Y). Both
scripts were fixed (commit 28a4f1a), and the floorplan check then passed on
this layout.

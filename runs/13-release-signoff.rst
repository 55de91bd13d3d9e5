..
   ===========================================================================
   13-release-signoff.rst  Clean sign-off of the rebuilt clock, release 1.0
   ===========================================================================

============================================
Run 13: clean sign-off and release 1.0
============================================

make signoff SIGNOFF_FLAGS=--record rebuilt every stage from an empty build
folder in a clean checkout of commit dbeb7aa and ran the whole sign-off and
the project's own checks in 70 minutes. The sign-off command's verdict was::

   SIGNOFF PASS sardinella_epic: 28 passed; not applicable: lock, frozen,
   rebuilt, levels, faults, record

and make signoff ended with "signoff: every step passed". The lock check has
no lock to compare in a checkout outside the project's folder; run on its own
in the project's checkout it passed (2 of 2 items). The record check is not
applicable to a run with --record, which renewed runs/signoff.csv. make
views_check then read every view of the run back (LEF, three Liberty views,
netlist, six constraint files, GDS) and passed, and make views_check_cases saw
it fail on its case. The figures that moved since run 05 are given below.

======================== ======================== ========================
Figure                   Run 05                   Run 13
======================== ======================== ========================
sign-off checks passed   28, 1 failed             28, none failed
setup slack, ss          +0.899 ns                +1.214 ns
hold slack, ff           +0.020 ns                +0.064 ns
clock pin slew, tt       160.8 ps                 106.1 ps
core insertion, ss       4.499 ns                 3.440 ns
core skew ss, tt, ff     0.882, 0.447, 0.264 ns   0.235, 0.160, 0.122 ns
gated share              98.7%                    98.7%
power, IR drop           96.2 mW, 0.67%           98.0 mW, 0.70%
cell area                530,623 um2              538,039 um2
mutants caught           28 of 30, 18 of 20       29 of 30, 19 of 20
DRC, LVS                 clean, clean             clean, clean
======================== ======================== ========================

The trunk record (strict) passed its three targets at every corner, and its
match check found every listed net, cell and tap on the routed clock. Scan
shift passed on all 12 chains of the routed netlist, the four-state reset
check on the RTL and the routed netlist, and the floorplan check on the placed
and routed layout. The ECO stage added 18 balance stages on extracted wires
and left the regional enables +8.31 (pi) to +9.14 ns (iw) of setup slack at
the slow corner.

The sign-off command's clock_skew_ns is 0.755 ns. Its record beside the trunk
record's figures shows that it is the scan_clk tree in shift mode, whose
spread of late arrivals the trunk record gives as 0.741 ns; the targets of
the specification apply to clk_core in func mode. The sign-off command's RTL
comparison and equivalence were made with scan_en and test_mode low, and 894
of the RTL comparison's 26,738 points, inside the FFT's multipliers, rest on
20,000 random cycles. The DRC
deck checked no density and treated the SRAMs as black boxes, and SRAM timing
rests on a typical-only view with a 10% derate, so figures through the macros
are estimates.

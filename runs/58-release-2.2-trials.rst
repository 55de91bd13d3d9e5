..
   ===========================================================================
   58-release-2.2-trials.rst  Layout trials of release 2.2's netlists
   ===========================================================================

=====================================================
Runs 58 to 67: routing the read multiplexer's column
=====================================================

Release 2.2's RTL (commit 8db9499) adds a handful of registers to the output
FIFO, the output port and the readout, and changes no unit's structure. Its
first layout did not route. Runs 58 to 60 are ``make route`` builds on a new
machine, judged by the global route's congestion report and the finish
stage's timing table on the slow corner's extracted wires. A build of
release 2.1's commit 7d19c77 at THREADS=4 on the same machine, made first to
see that the flow runs there, is given beside them as a reference. It is not
a release build and has no run number.

1 Run 58, the netlist at the old settings
=========================================

Run 58 built 8db9499 from an empty folder with THREADS=8. The global route
ended with the figures below, against the reference build's.

============================================ ================ ================
Figure at global route                       7d19c77 (ref.)   Run 58
============================================ ================ ================
tracks over the adjusted capacity            16,001           28,115
tightest area, of what routing can fill      122%             134%
share of the die above 100%                  3.5%             4.2%
setup, clk_core, ss (estimated wires)        +1.222 ns        +0.859 ns
============================================ ================ ================

Detailed routing stopped after four starts with 6,603 faults, and the ECO
stage's route kept 3,086 (1,350 shorts on met2, 633 on met1 and met3, 123 on
met4 and 967 spacing faults, among others) before the router gave up::

   [WARNING DRT-9910] 6603 violations are left after 4 rounds; this call does not close the route.

Every fault in the detailed route's report lay between x = 3,000 and
3,600 um and y = 600 and 1,000 um, and
the congestion of both builds peaked in the same 200 um wide column from
y = 500 to 1,000 um under pi's trunk tap. That column held about 6,000 cells:
1,500 of the output FIFO, 1,150 of the output port (mostly a222oi_1 and
nand4_1 cells of the read multiplexer, which synthesis put in the port's
hierarchy), 2,000 repair buffers and 1,300 taps. The reference build had routed the same column at 122%, so the column
was close to the router's limit before the RTL change, and the new netlist's
placement pushed it over.

2 Runs 59 and 60, two remedies
==============================

Both runs started from run 58's floorplan, with the working tree of commit
1a5aae6 and one change each.

- Run 59 placed routability-driven (both global placement calls), at
  THREADS=8. The placer swelled the cells in congested bins.
- Run 60 lowered the target density from 0.62 to 0.56, at THREADS=4, so that
  no bin of the column can fill past 56% of its area.

============================================ ================ ================
Figure                                       Run 59           Run 60
============================================ ================ ================
tracks over the adjusted capacity            15,136           21,331
tightest area, of what routing can fill      124%             128%
faults left by detailed routing              0                0
antenna nets after routing                   0                0
setup, clk_core, ss, global route            +0.263 ns        +1.091 ns
setup, ss, finish stage                      +0.168 ns        +1.012 ns
hold, ff, finish stage                       +0.043 ns        +0.058 ns
utilization, routed                          53.7%            53.9%
latest core sink at ss, clock stage estimate 3.456 ns         3.479 ns
============================================ ================ ================

Both routed clean. Run 59's swelling spread the FFT's stages, whose paths
then led the setup report at +0.269 ns on wire estimates (81 endpoints from
one stage to the next), against +1.333 ns at the grid banks in release 2.1.
Run 60 kept the FFT's setup margin, so the flow took a density of 0.56
(commit 317eb76), to be built with THREADS=4 as run 60 was.

3 Runs 61 and 62, the first release builds
==========================================

Run 61 was ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean
clone of commit 2e9044a. Its layout equalled run 60's, figure for figure,
and the sign-off command's crossing check failed two items: the write
pointer copies stand in the netlist as u_input_fifo.u_write_pointer.gray_copy
and u_output_fifo.u_write_pointer.gray_copy, where the crossing list named
them with the generate block's name, so 14 crossings were unlisted. The run
was stopped, the list was mended (commit 9a13b66), and the crossing check
alone passed on run 61's layout with 8 of 8 items.

Run 62 was the same command at commit d877e60, whose RTL pays the padded
flag at the header's acceptance and takes a fourth quiet sample. Its global
route ended at 28,678 tracks over the adjusted capacity and 137% in the
tightest area (3,215 to 3,243 um, 704 to 731 um), and detailed routing
still held 6,096 faults after six starts, so the run was stopped. The
density of 0.56 alone had been no margin.

4 Runs 63 to 65, both remedies
==============================

Runs 63 to 65 placed d877e60's netlist again from run 62's floorplan, side
by side at THREADS=4.

============================================ =========== =========== ===========
Figure                                       Run 63      Run 64      Run 65
============================================ =========== =========== ===========
routability-driven placement                 both calls  incremental both calls
target density                               0.62        0.56        0.56
tracks over the adjusted capacity            20,305      28,668      16,211
tightest area, of what routing can fill      130%        135%        126%
setup, clk_core, ss, global route            +0.493 ns   +0.590 ns   +1.162 ns
faults left by detailed routing              4,149       stopped     0
setup, ss, finish stage                      -           -           +0.861 ns
hold, ff, finish stage                       -           -           +0.042 ns
============================================ =========== =========== ===========

Run 63's detailed routing gave up after nine starts, and run 64 was stopped
at 6,155 faults once run 65 had closed. Run 65 routed clean with no antenna
net, so both global placement calls are routability-driven at a density of
0.56 (commit 53c8e3d), and release 2.2 is built with THREADS=4.

5 Runs 66 and 67, the clock nets left by the ECO stage
======================================================

Run 66 was ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean
clone of commit 53c8e3d. Its layout equalled run 65's, and the sign-off
command ended::

   SIGNOFF FAIL sardinella_epic_85 (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   fail slew/func/ss_100C_1v60: 3 pins over; worst u_gate_fft.tree_1/A 0.8346 ns (at most 0.75), u_gate_fft.tree_0/A 0.8346 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 187.72 ps (at most 150), u_image_bank0.read_issued_q$_SDFF_PP0_/CLK; 6 of 12393 pins over

Both come from the ECO stage's clock work on the routed wires. Its
balancing had cut the fft region's driver from clkinv_16 to clkinv_4, which
then drove the two 420 um arms of the fft tree. The six slow clock pins
were all on leaf u_gate_pi.tree_1_2_2, which the clock stage had given
u_image_bank0.read_issued_q, 488 um away, beside five registers of the
power lanes; 99% of all leaf sinks lie within 75 um of their leaf. The
trunk record gave 3.823 ns of insertion delay, 0.480 ns of skew, 99.0%
gated and 0.169 ns of clock pin slew at tt. The view check failed the
shift-mode hand-off SDCs on u_output_port.u_core_reset_sync.stage1_q/D,
which only the reset ports' set_max_delay times in shift. Every other check
passed.

Run 67 took run 66's routed database through the ECO stage again with two
additions (commit 9fb263d): a smaller region driver is kept only while the
slew at its loads stays under 0.60 ns at ss, and a register farther than
250 um from its leaf moves to the nearest leaf under the same parent. The
fft driver stopped at clkinv_8, read_issued_q moved to leaf tree_1_2_0,
7 um away, and the stage routed with no fault and no antenna net, at
+1.055 ns setup and +0.044 ns hold at the finish stage. The view check now
takes an endpoint that a set_max_delay times (commit bd24ec4).

6 Not checked
=============

No remedy was tried at the other thread count, and no trial ran the
sign-off command or the trunk record; the release run did both for run 65's
settings. The clock stage's estimate of pi's latest sink rose from 3.365 ns
in the reference build to 3.507 ns in run 65. The column stays the block's
routing hotspot: a change of the netlist may need the placement judged
again at global route.

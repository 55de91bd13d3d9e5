..
   ===========================================================================
   README.rst  Table of layout runs
   ===========================================================================

======
Runs
======

Each run that decided something has a record in this folder. The table gives
the stage reached and the main figures at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold), with the commit the run was built from. A commit marked
+ was built with changes of the working tree on top, and one marked - from a
working tree whose changes were committed next. The trial runs were judged
by the ECO stage's report on the slow corner's extracted wires, and not by
the sign-off command; a dash marks a figure that was not kept. Runs 14 and 15
are the release 1.1 ECO on release 1.0's routed database, whose area column
gives release 1.0's synthesized cells and the one cell that the ECO added.
Runs 16 to 24 are the clock trials of release 1.2, judged by the finish
stage's report and the trunk record, and run 26 is the spare-cell ECO trial
on run 25's layout, which added no cell. A second record of run 25 compares
its worst setup path with release 1.0's. Runs 27 and 29 are release 1.3, a
metal-only ECO on release 1.2's routed database, whose area column gives
release 1.2's synthesized cells and the cells that the ECO added. Runs 28 and
30 to 32 are ECO trials on run 25's layout whose new register takes a spare
flop, judged by the sign-off command with timing. Runs 33 to 48 belong to
the 85 MHz grade (release 2.0), whose timing is at its 11.765 ns period, except
run 33, release 1.2 rebuilt at 75 MHz. Runs 34, 37, 39 and 47 were judged by
the sign-off command, runs 36, 44, 46 and 48 by the flow's final report, and
runs 40, 41, 43 and 45 by the clock stage's estimate alone. Run 42's figures
are from its global route, where it stopped, and run 38 stopped at global
route with 11% of the die over capacity. The area column gives the cells of
the synthesis report. Run 47 is release 2.0. Runs 49 to 56 are the trials of
release 2.1, whose output FIFO words take local clock gates: runs 50, 52 and
54 were judged by the finish stage's report and the trunk record, runs 49,
51 and 53 by the clock stage's estimate alone, run 55 by sign-off's antenna
check on its detailed route and run 56 by its global route. Run 57 is
release 2.1. Runs 58 to 60 are the layout trials of release 2.2's netlist:
run 58's timing is from its global route and its DRC count is what the ECO
stage's route left, and runs 59 and 60 were judged by the finish stage's
report. Run 61 was a release build stopped in sign-off on a misnamed
crossing entry, with its finish stage's figures. Runs 62 to 64 stopped in
detailed routing and give their global route's timing, and run 65 was
judged by the finish stage's report. Run 66 is a release build that the
sign-off command failed on two clock-net items, with sign-off's timing.
Run 67 is the ECO stage run again on run 66's routed database. Run 68 is
release 2.2. Run 69 is a new layout of release 2.3's RTL, which stopped at
global route with 15% of the die asking for more than detailed routing can
fill; its area column gives its own synthesis count. Runs 70 to 72 are the
release 2.3 metal-only ECO on release 2.2's routed database, whose area
column gives release 2.2's synthesized cells and the cells that the ECO
added: run 70 on a copy of run 68's build, judged by the sign-off command,
run 71 a release build whose change report stopped on the tied pin, and
run 72 release 2.3.

=== =========== ================= ========= ========= ========= ========= ===== ================ ============================
Run Commit      Stage             WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC   Area             Record
=== =========== ================= ========= ========= ========= ========= ===== ================ ============================
01  e616bf5     detail placement  +0.845    0         not run   not run   -     48.9%, 40,740    01-first-placement.rst
02  d0724f8     GDS, sign-off     +0.504    0         +0.110    none      1     49.8%, 40,512    02-first-signoff.rst
03  9957786     GDS, sign-off     +0.358    0         +0.010    none      1     49.4%, 40,683    03-second-signoff.rst
04  a7ab1fa     GDS, sign-off     +0.907    0         +0.014    none      2     49.6%, 39,436    04-clean-rebuild-signoff.rst
05  64bcb5c     GDS, sign-off     +0.899    0         +0.020    none      0     49.5%, 39,338    05-final-signoff.rst
06  1b25933+    routed trial      +0.933    0         +0.123    none      -     49.5%, 39,338    06-clock-trials.rst
07  1b25933+    routed trial      +0.928    0         +0.086    none      -     -                06-clock-trials.rst
08  888655a-    routed trial      +0.857    0         +0.074    none      -     -                06-clock-trials.rst
09  888655a+    routed trial      +1.067    0         +0.128    none      -     49.6%, 39,338    06-clock-trials.rst
10  04a1a81     routed trial      -         -         -         none      -     49.7%, 39,338    06-clock-trials.rst
11  04a1a81+    GDS, sign-off     +1.241    0         +0.109    none      0     49.7%, 39,338    11-trial-signoff.rst
12c d36a692     routed trial      +1.113    0         +0.059    none      -     49.7%, 39,338    06-clock-trials.rst
13  dbeb7aa     GDS, sign-off     +1.214    0         +0.064    none      0     49.7%, 39,338    13-release-signoff.rst
14  31a283d+    ECO, sign-off     +1.214    0         +0.064    none      0     49.7%, 39,338+1  14-release-1.1-eco.rst
15  1ce996f     ECO, sign-off     +1.214    0         +0.064    none      0     49.7%, 39,338+1  14-release-1.1-eco.rst
16  5d0d91e     routed trial      +0.435    0         +0.050    none      -     49.5%, -         16-release-1.2-clock.rst
17  20f4cc9+    routed trial      -         -         -         none      -     -                16-release-1.2-clock.rst
18  20f4cc9+    routed trial      -         -         -         none      -     -                16-release-1.2-clock.rst
19  09d5409+    routed trial      +0.201    0         +0.034    none      -     49.7%, -         16-release-1.2-clock.rst
20  09d5409+    routed trial      +0.367    0         +0.044    none      -     49.7%, -         16-release-1.2-clock.rst
21  09d5409+    routed trial      +0.272    0         +0.037    none      -     49.7%, -         16-release-1.2-clock.rst
22  09d5409+    routed trial      -         -         -         none      -     -                16-release-1.2-clock.rst
23  09d5409+    routed trial      -         -         -         none      -     -                16-release-1.2-clock.rst
24  09d5409+    routed trial      +0.700    0         +0.095    none      -     49.8%, -         16-release-1.2-clock.rst
25  dbf55d1     GDS, sign-off     +0.424    0         +0.086    none      0     49.7%, 39,388    25-release-1.2-signoff.rst
                                                                                                 25-setup-path.rst
26  dbf55d1     ECO trial         -         -         -         none      0     -, +0            25-release-1.2-signoff.rst
27  346b976+    ECO, sign-off     +0.424    0         +0.087    none      0     49.7%, 39,388+0  27-release-1.3-eco.rst
28  c70fe61+    ECO trial         +0.424    0         +0.086    none      -     -, +0            28-spare-flop-eco-trial.rst
29  abe3b37     ECO, sign-off     +0.424    0         +0.087    none      0     49.7%, 39,388+0  27-release-1.3-eco.rst
30  c70fe61+    ECO trial         +0.424    0         +0.086    none      0     -, +0            28-spare-flop-eco-trial.rst
31  c70fe61+    ECO trials        +0.424    0         +0.086    none      0     -, +0            28-spare-flop-eco-trial.rst
32  f01e9c2-    ECO trials        +0.424    0         +0.086    none      0     -, +0            28-spare-flop-eco-trial.rst
33  a9e4db2     routed, timing    +0.424    0         +0.086    none      -     49.7%, 39,395    33-grade-budget.rst
34  436b7d2     routed, timing    +0.447    0         +0.084    none      -     51.1%, 41,046    33-grade-budget.rst
35  050b110+    bench             -         -         -         -         -     -                33-grade-budget.rst
36  7385c7c-    routed trial      +0.398    0         +0.088    none      -     51.1%, 41,046    33-grade-budget.rst
37  e4b5dfe-    routed, timing    +0.664    0         +0.060    none      -     51.2%, 41,046    33-grade-budget.rst
38  436b7d2+    global route      -         -         -         11%       -     -, 51,186        39-grade-closure.rst
39  aa0c736-    GDS, sign-off     +0.902    0         +0.127    none      1     55.1%, 51,186    39-grade-closure.rst
40  aa0c736+    clock trials      -         -         -         -         -     -, 51,186        39-grade-closure.rst
41  aa0c736+    clock trial       -         -         -         -         -     -, 51,186        39-grade-closure.rst
42  aa0c736+    global route      -0.343    -0.343    +0.116    none      -     55.2%, 51,186    39-grade-closure.rst
43  aa0c736+    clock trials      -         -         -         -         -     -, 51,186        39-grade-closure.rst
44  4e5d54f-    routed, routing   +0.472    0         +0.128    none      0     55.4%, 51,186    39-grade-closure.rst
45  98b734a-    clock trial       -         -         -         -         -     -, 51,186        39-grade-closure.rst
46  96cbefe     routed trial      +0.861    0         +0.130    none      -     55.4%, 51,186    39-grade-closure.rst
47  96cbefe     GDS, sign-off     +0.974    0         +0.129    none      0     55.4%, 51,186    47-release-2.0-signoff.rst
48  96cbefe+    routed trial      +0.940    0         -         none      -     -, 51,186        39-grade-closure.rst
49  5f2cb09+    clock trial       -         -         -         -         -     48.0%, 45,600    49-release-2.1-trials.rst
50  5f2cb09+    routed trial      +0.644    0         +0.122    none      -     48.0%, 45,600    49-release-2.1-trials.rst
51  5f2cb09+    clock trials      -         -         -         -         -     48.0%, 45,600    49-release-2.1-trials.rst
52  3b42096-    routed trial      +0.869    0         +0.010    none      -     48.0%, 45,600    49-release-2.1-trials.rst
53  09ce419-    clock trials      -         -         -         -         -     48.0%, 45,600    49-release-2.1-trials.rst
54  09ce419+    routed trial      +0.743    0         +0.039    none      -     48.0%, 45,600    49-release-2.1-trials.rst
55  09ce419+    detailed route    -         -         -         none      0     48.0%, 45,600    49-release-2.1-trials.rst
56  09ce419+    global route      +0.759    0         +0.105    none      -     48.0%, 45,600    49-release-2.1-trials.rst
57  87c7397     GDS, sign-off     +1.333    0         +0.067    none      0     48.0%, 45,600    57-release-2.1-signoff.rst
58  8db9499     detailed route    +0.859    0         +0.110    none      3,086 48.0%, 45,596    58-release-2.2-trials.rst
59  1a5aae6+    routed trial      +0.168    0         +0.043    none      0     48.0%, 45,596    58-release-2.2-trials.rst
60  1a5aae6+    routed trial      +1.012    0         +0.058    none      0     48.0%, 45,596    58-release-2.2-trials.rst
61  2e9044a     sign-off, stopped +1.012    0         +0.058    none      0     48.0%, 45,596    58-release-2.2-trials.rst
62  d877e60     detailed route    +0.892    0         +0.101    none      -     48.0%, 45,594    58-release-2.2-trials.rst
63  d877e60+    detailed route    +0.493    0         +0.101    none      4,149 48.0%, 45,594    58-release-2.2-trials.rst
64  d877e60+    detailed route    +0.590    0         +0.111    none      -     48.0%, 45,594    58-release-2.2-trials.rst
65  d877e60+    routed trial      +0.861    0         +0.042    none      0     48.0%, 45,594    58-release-2.2-trials.rst
66  53c8e3d     GDS, sign-off     +0.945    0         +0.048    none      0     48.0%, 45,594    58-release-2.2-trials.rst
67  53c8e3d+    routed trial      +1.055    0         +0.044    none      0     48.0%, 45,594    58-release-2.2-trials.rst
68  bd24ec4     GDS, sign-off     +1.156    0         +0.062    none      0     48.0%, 45,594    68-release-2.2-signoff.rst
69  2104487     global route      -         -         -         15%       -     -, 45,325        69-release-2.3-eco.rst
70  f64d037+    ECO, sign-off     +1.156    0         +0.062    none      0     48.0%, 45,594+0  69-release-2.3-eco.rst
71  fd473d3     ECO, sign-off     +1.156    0         +0.062    none      0     48.0%, 45,594+0  69-release-2.3-eco.rst
72  0a651c1     ECO, sign-off     +1.156    0         +0.062    none      0     48.0%, 45,594+0  69-release-2.3-eco.rst
=== =========== ================= ========= ========= ========= ========= ===== ================ ============================

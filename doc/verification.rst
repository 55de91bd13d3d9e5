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
run 13 (commit dbeb7aa), with the memory and gate checks of section 2.1 in the
testbench. The RTL is unchanged since its freeze.

==================================== ==================== ===============
Figure                               Result               Bar
==================================== ==================== ===============
lines covered                        707 of 707 (100%)    90%
branches covered                     328 of 328 (100%)    90%
mutants caught, all modules          29 of 30             26 of 30
mutants caught, control logic        19 of 20             14 of 20
==================================== ==================== ===============

2.1 Memory and gate checks
--------------------------

Some mutants change only when a regional clock gate opens or which SRAM reads
are issued, which no output shows. The testbench therefore watches the pins
of the seven SRAM macros. Their simulation models pass every clock pulse,
select, address and write word to the testbench through a package, and each
macro's clock is its region's gated clock, so a pulse shows that the gate was
open at that core edge. The checks name nothing inside the design, so the
same testbench builds on the RTL, on the netlists and on the flattened RTL of
the mutant runs. The fft region has no macro, so its gate is not checked.

An open gate with no access on its region's macros is allowed within a lead
before the region's next access and a tail after its last, and in the phases
that can hold a gate open with no access. The allowances are given in the
table below, in core edges. The specification bounds neither the output
buffer's clear nor the power lane's read-to-write latency, so the pi clear
window ends when the gate closes after the release, and the image bank check
takes a write within four edges of a read as its write-back.

====== ============== ===== ===== ===========================================================
Region Macros         Lead  Tail  Phases that may hold the gate open with no access
====== ============== ===== ===== ===========================================================
iw     position table 10    10    a frame open, a beat taken in the last 2,400 core cycles,
                                  an image due at the output, a core or input reset until
                                  16 clk_in cycles after its release
sg     grid banks     10    2     an image due at the output (a held column pass)
pi     image banks    50    2     an image due at the output, the output buffer clear after a
                                  core or output reset
====== ============== ===== ===== ===========================================================

The checks are listed below with the mutants each was seen to fail on. The
two drawn mutants were seen to fail all twelve runs on the command's own
flattened RTL. The others were applied by hand to copies of the RTL and run
with the RTL's assertions off, as in the mutant runs, and each failed all
twelve runs.

================= ================================================= ================================================
Check             Rule                                              Mutants seen to fail it
================= ================================================= ================================================
idle gate         an open iw, sg or pi gate lies within the lead or u_readout.active held high after an image
                  tail of an access, or in a phase of the table     (drawn), enable_iw held high, enable_sg held
                  above                                             high
closed gate       no macro's select pin is low at a core edge on    u_position.busy stuck at 0 in all seven of its
                  which the macro gets no clock pulse               terms
image bank reads  each read is written back within four edges or    u_readout.bank stuck at 0 in the bank 0 read
                  is the readout's next pixel in image word order,  enable (drawn)
                  and no readout starts beyond the images formed
position table    reads follow the antennas of each voltage beat in position table read address bit 0 inverted
                  stream order, and writes the position beats
grid clear        after a core reset every grid word is written     grid clear ended at address 200
                  with zero, with the sg gate open throughout,
                  before the first grid read
================= ================================================= ================================================

2.2 Survivors
-------------

Two mutants survive, and a third was set aside by the command's rule for RAM
pins. No check that the testbench can make shows them, for the reasons given
below. Each reason was also checked in a run of the bench on the mutant, and
that of the position busy mutant in the trace of make busy_proof_cases.

====================================================== ==================================================
Mutant                                                 Why no check shows it
====================================================== ==================================================
u_sequencer.readout_start without reset                The core reset is released through its
                                                       synchronizer, so the first edge after release
                                                       clears the pulse. Only a reset shorter than a
                                                       scan_clk period in test mode with scan_en high
                                                       shows it, which the specification leaves open.
u_position.busy stuck at 0 in its first four terms     The four terms are not redundant. An input reset
                                                       that abandons a frame in the first two cycles of a
                                                       voltage beat, with the pipeline and lanes empty,
                                                       lets the grid clear start while the beat's
                                                       antennas are still in the first four stages. Their
                                                       updates reach the lanes during the clear, and the
                                                       port multiplexer drops them, so no output or macro
                                                       pin changes. u_grid_ports asserts against a lane
                                                       request in the clear, but the mutant runs turn the
                                                       RTL's assertions off. make busy_proof proves that
                                                       the unit presents an update only in GRID_SCATTER,
                                                       GRID_DRAIN or GRID_ABANDON with the sg gate open,
                                                       and that the parser's busy or a later stage is
                                                       high whenever one of the four terms is, so they
                                                       add nothing to enable_iw. It covers u_parser,
                                                       u_position and u_sequencer from a core reset, with
                                                       scan_en and test_mode low and all other inputs
                                                       free. The proof fails on this mutant in make
                                                       busy_proof_cases, with a trace from reset.
u_image_bank0.read_issued_q stuck at 1 (set aside)     It changes only the load enable of the capture
                                                       register in the wrapper. The macro's read port
                                                       holds its data until the next read, so the
                                                       register reloads the same word, and neither a
                                                       port nor a macro pin shows it. The testbench may
                                                       not reach inside the design.
====================================================== ==================================================

3 The project's own checks
==========================

The checks that the sign-off command does not make are the project's own.
Each was seen to fail on the bad input named below, when its cases were last
run (make equiv_cases on the placed design of release 1.0, make
busy_proof_cases on the RTL, make trunk_record_cases and make
views_check_cases on a routed trial build). In
run 13 the scan shift, four-state, floorplan, trunk record and match checks
passed on the routed layout, and make views_check on its views. make equiv
passed in CI on the placed netlist of commit eeaa8a5, and in 42 seconds on
that of release 1.0.

======================== ================================================ =============================================
Check                    What it does                                     Bad input that fails it
======================== ================================================ =============================================
make equiv               proves the placed netlist equal to the RTL,      tests/cases/equiv: out_valid inverted at its
                         scan_en held low                                 port, and the out_valid register's data input
                                                                          tied high, each shown by a counterexample
                                                                          (exit 1) within two minutes. out_data[0]
                                                                          inverted and out_valid tied low ended
                                                                          undecided (exit 2) after 13 minutes, which
                                                                          fails the check but shows no counterexample
make scan_shift          traces the 12 chains from the netlist and        tests/cases/scan_shift: crossed chain links,
                         flushes zeros, ones and random bits through      and the reset bypass turned off
                         each at scan_clk, watching every reset net
make reset_known         runs the RTL and the placed netlist in four      tests/cases/reset_known: out_valid without
                         states and fails on an unknown in_ready,         its reset
                         out_valid or scan_out after reset
make check               holds the placed design and the flow settings    tests/cases/bad_floorplan.tcl,
                         to the floorplan and scan targets, the bus pins  pins_swapped.tcl (in_data[0] and in_data[1]
                         to index order along their edges, and the spare  traded), bad_spares.tcl (a region without
                         cells to their groups, ties, fences and names,   spares, a spare flop on a clock net, a spare
                         and each spare that an ECO took (named to it)    outside its fence, a spare driving another,
                         to a load                                        a spare misnamed, an idle and an unknown
                                                                          spare named as taken); release 1.0's routed
                                                                          DEF (in_data[2] west of in_data[1],
                                                                          out_data[1] west of out_data[0])
make trunk_record        reports the trunk, its taps, per-region          tests/cases/trunk_record (layout, parasitics,
                         insertion delay and skew at every corner, the    stage and shift cases)
                         clk_in, clk_out and shift-mode trees, and the
                         gated-flop share, from a routed layout or a
                         placed stage
make trunk_record_match  checks that every cell and net of the record     tests/cases/trunk_record (a record with a cell
                         stands on the layout's clock route, and prints   moved, and one with a cell dropped)
                         the sign-off run's clock figures beside it
make views_check         reads every hand-off view back in a fresh        tests/cases/views_check: constraints that name
                         session (LEF, Liberty, netlist, constraints,     a port that does not exist
                         GDS)
make eco_trials          takes a change through the ECO's spare-cell      tests/cases/eco_trial_many_registers: a
                         path on a routed base: tests/cases/eco_trial     change that needs 12 new registers, more than
                         (spare gates) and eco_trial_new_cell (a spare    the 8 spare flops of the iw groups, on which
                         flop) must be carried by spares alone and pass   the path must stop with its message
                         their sign-off checks, timing included
make busy_proof          proves by induction, from a core reset, that     tests/cases/busy_proof: u_position.busy
                         u_position's first four busy terms add nothing   without its first four terms (fails with a
                         to the iw gate's enable, and that updates reach  trace from reset at step 264)
                         the grid only in its scatter, drain and abandon
                         states with the sg gate open (section 2.2)
======================== ================================================ =============================================

On a routed layout the floorplan check cannot hold the spares to their
fences, because the clock trunk stage removes the regions once the placement
has used them. It prints a note and checks every other spare rule there. The
fence rule runs on the placed design in CI.

4 Release 1.1 and release 1.2
=============================

Release 1.1's model and testbench were release 1.0's with a patch that make
applied to a copy of tb/ together with the RTL patch. Release 1.2 folds both
into rtl/ and tb/ (commit 33beadb), so the model, the testbench and the checks
below are now those of every build. The model discards a reserved beat without setting the pending
error flag. The malformed run grows to twelve images of two frames, and the
error flag of each header is checked on its own against the rule of the
Interface specification, section 3.6, besides the comparison of the header
with the model. Its images are listed below.

===== ============================================================= ==========
Image Events of the integration                                     Error flag
===== ============================================================= ==========
0     none                                                          0
1     one reserved beat, the only event                             0
2     one reserved beat between the two frames                      0
3     reserved beats after the header, between voltage beats and    0
      before the eighth, the frame continuing and counted
4     12 reserved beats back to back between frames and 4 inside    0
      a frame
5     unused opcodes 0 and 7 inside a frame                         1
6     every unused opcode between frames                            1
7     none, so the flag is cleared                                  0
8     voltage beats with no frame open, and a reserved beat         1
      behind them
9     header before the eighth voltage beat                         1
10    a missing voltage beat, and a header with none                1
11    none                                                          0
===== ============================================================= ==========

The patched bench was run on the release 1.0 RTL and the release 1.0 bench on
the patched RTL, and both failed in the malformed run alone, as run 14's
record shows with their lines. On the patched design the sign-off command's
bench, coverage and mutant checks passed in run 14 (100% of lines and
branches, 29 of 30 mutants and 19 of 20 in control logic, with the survivors
of section 2.2). From release 1.2 CI runs this bench and its mutants as the
block's own on every landing.


5 Release 1.3
=============

Release 1.3 sets the error flag for a reserved beat inside an open frame
(Interface specification, section 3.6). rtl/ and tb/ stay at release 1.2, so
that make rebuilds release 1.2's database, and the change is held in two
patches in eco/: the RTL patch and a patch of the model and testbench. make
applies both to a copy of rtl/ and tb/. In the patched model a reserved beat
sets the pending error only while a frame is open. The malformed run grows to
seventeen images, and the flag of each is checked on its own, as listed below.
Every event is sent after the previous image's header has been formed and
before the last frame of its integration, so each flag is decided, and each
image without the flag follows one with it, so that a flag which is never
cleared would show.

===== ============================================================= ==========
Image Events of the integration                                     Error flag
===== ============================================================= ==========
0     none                                                          0
1     one reserved beat, the only event                             0
2     one reserved beat between the two frames                      0
3     reserved beats after the header, between voltage beats and    1
      before the eighth, the frame continuing and counted
4     12 reserved beats back to back between frames and 4 inside    1
      a frame
5     one reserved beat right after a header                        1
6     one reserved beat right after the eighth voltage beat, with   0
      no header waiting for 200 cycles
7     one reserved beat between voltage beats 4 and 5               1
8     one reserved beat between frames, 200 cycles from either      0
9     one reserved beat inside a frame that an early header then    1
      abandons
10    unused opcodes 0 and 7 inside a frame                         1
11    every unused opcode between frames                            1
12    none, so the flag is cleared                                  0
13    voltage beats with no frame open, and a reserved beat         1
      behind them
14    header before the eighth voltage beat                         1
15    a missing voltage beat, and a header with none                1
16    none                                                          0
===== ============================================================= ==========

The patched bench was run with the sign-off command's design and bench checks
on three sets of RTL, each with its own output folder, and its mutant check on
the patched sources. The results are given below.

=================================== ========================= =================================================
RTL under the patched bench         Verdict                   Failing items
=================================== ========================= =================================================
release 1.3 (both patches)          bench 18 of 18 passed     none, all twelve runs pass
release 1.2 (bench patch only)      bench 17 of 18 passed     malformed run: images 3, 4, 5 and 7, and 6 headers
                                                              with the flag against 10
release 1.0 rule (every reserved    bench 17 of 18 passed     malformed run: images 1, 2, 6 and 8, and 14
beat sets the flag)                                           headers with the flag against 10
release 1.3, mutant check           mutants 2 of 2 passed     none: 29 of 30 caught, 19 of 20 in control logic
=================================== ========================= =================================================

The release 1.0 rule was taken from the RTL patch of the spare-cell trial in
tests/cases/eco_trial. Images 6 and 8 therefore catch a fix that flags every
reserved beat, and images 5 and 7 one that flags none. Image 9 does not tell
the rules apart, since the abandoned frame sets the flag by itself, and it
checks only that the frame and image counts stay right. The mutant check drew
four mutants in the parser and caught every one, and none of the drawn mutants
touches the new term. The survivors are those of section 2.2. CI runs the
patched design, bench and mutant checks beside release 1.2's own while eco/
holds the patches.

6 Release 2.0
=============

The 85 MHz grade keeps release 1.3's function, and its testbench is release
1.3's, unchanged. Sign-off gives every bench run the core period of
design.json, 11.765 ns (+period_ns=11.765), and its bench check confirms that
the runs applied it. The output link then takes 1.36 core cycles a word,
which the workload's frame figure depends on. The function checks of the
grade gave the figures below, in the CI run at commit 96cbefe and in the
release run (run 47).

==================================== ==================== =============== ===============
Figure                               Release 2.0          Release 1.3     Bar
==================================== ==================== =============== ===============
longest frame, workload run          1,158 cycles         1,153 cycles    at most 1,200
lines covered                        707 of 707 (100%)    707 of 707      90%
branches covered                     328 of 328 (100%)    328 of 328      90%
mutants caught, all modules          28 of 30             29 of 30        26 of 30
mutants caught, control logic        19 of 20             19 of 20        14 of 20
==================================== ==================== =============== ===============

The draw is the same as release 1.3's. Mutant 1 (u_image_bank0.read_issued_q
stuck at 1) was set aside by the command's rule for RAM pins in release 1.3
and counts as a survivor here, where that analysis ended without a verdict on
the larger design. Section 2.2 gives why no port or macro pin shows it: the
capture register reloads the word that the macro holds. No test outside the
locked testbench can catch it, so the grade misses the earlier 29 of 30 by
this mutant. The other survivors are those of section 2.2.

The testbench has no run of its own for the 160-word FIFO. Its stalls run
holds out_ready low for up to 1,500 clk_out cycles in a readout, which fills
all 160 words, each image of 1,025 words wraps the pointers six times, and
the reset_core and reset_out runs reset one side while out_ready holds the
readout back. The project's own checks ran on the grade's routed layout of
run 47 with 15 chains: the scan shift simulation of every chain, the
four-state reset check, the trunk record, the floorplan, pin and spare check,
and the view check.


7 Release 2.1
=============

Release 2.1 keeps release 2.0's function and its locked testbench. The
output FIFO's words take their clock through local gates (Design
Specification, section 10), and the storage is now a register in each
word's generate block, read through a packed array. The function checks
gave the figures below at 11.765 ns.

==================================== ==================== =============== ===============
Figure                               Release 2.1          Release 2.0     Bar
==================================== ==================== =============== ===============
longest frame, workload run          1,158 cycles         1,158 cycles    at most 1,200
lines covered                        709 of 709 (100%)    707 of 707      90%
branches covered                     328 of 328 (100%)    328 of 328      90%
mutants caught, all modules          28 of 30             28 of 30        26 of 30
mutants caught, control logic        19 of 20             19 of 20        14 of 20
==================================== ==================== =============== ===============

The survivors are mutants 1, 2 and 91, as in release 2.0, and mutant 1 stays
listed as section 6 gives it. In a first build the gated words were written
into one unpacked array from 160 processes, which left a memory cell that
the mutant check's analysis could not read (27 of 30 and 18 of 20). Mutant 7
(a power lane's write enable stuck at 1) then survived where release 2.0's
check had set it aside by its rule for the order of words, and the control
draw held a new survivor. With the storage as one register a word, the check
sets mutant 7 aside by that rule again and redraws, and its survivors are
release 2.0's.

7.1 Output FIFO bench
---------------------

The locked testbench cannot reach the FIFO's words one by one, so the FIFO
has a bench of its own in tests/, which CI runs after the function checks
(make fifo_bench). It drives the FIFO with WIDTH 32, DEPTH 160 and word gates
on, the write side at 85 MHz and the read side at 62.5 MHz, with six phase
offsets between them, and checks the cases below against a scoreboard.

======================================= ==================================================
Case                                    Checked
======================================= ==================================================
order                                   every word read in the order written, across
                                        both pointer wraps
full                                    wr_ready low with 160 words held, and the FIFO held
                                        full for thousands of cycles by read stalls
flags                                   wr_ready and rd_valid within two to three edges of
                                        the other side's pointer, both ways
reset of either side                    with more than 48 words held, in mid-traffic: both
                                        sides closed, reopened within 200 cycles, empty,
                                        and the first word written in the first open
                                        cycle read first
word clocks                             each word's clock rises exactly once for each write
                                        to that word
scan shift                              with scan_en high, every word clock follows the
                                        write clock at every edge
======================================= ==================================================

In the run at commit 4dfef0b the FIFO was full for 9,851 write cycles, the
write pointer wrapped 41 times and the read pointer 38, and the longest
reopen after a reset took 14.5 read cycles. make fifo_bench_cases runs the
bench on three edited copies of the FIFO, each of which must fail it: word
i's gate opening for word i + 1, the full flag one word late, and one gate
whose scan enable is tied low. All three fail.

7.2 Sign-off's hold figure
--------------------------

Sign-off's hold_slack_ns figure of release 2.0 (0.129 ns) lies below every
hold item that its timing check lists (0.138 ns at the lowest) because the
figure is the timer's worst slack of every minimum-delay check, removal and
output hold included. The lowest of run 47 is a removal check at ff in func
mode, from the clk_in reset synchronizer (u_rst_in.stage2_q) to the reset
pin of the input FIFO's write_clear_taken flop, which the timing check lists
as its removal item (0.12859 ns). Shift mode has no removal check, since its
resets come from their pins, so its figure equals its hold item (0.137828
ns).

8 Release 2.2
=============

Release 2.2 changes the function at three points of the reset rules and one
check (Interface specification, sections 5.2, 6 and 7.2; Design
Specification, sections 3.5 and 5.4). The readout issues an image's header
only once every earlier word has been accepted, so an output reset keeps the
image queued behind the one being sent. The read side of each FIFO sees the
write pointer through a copy that the write side's reset stops. The padded
flag has no reset of its own and is paid when a header carrying it is
accepted. The sequencer's readout check reads whether
reads of the current image remain. The locked testbench is unchanged, and
the sign-off command's function checks in the release run (run 68, commit
bd24ec4) gave the figures below at 11.765 ns.

==================================== ==================== =============== ===============
Figure                               Release 2.2          Release 2.1     Bar
==================================== ==================== =============== ===============
longest frame, workload run          1,158 cycles         1,158 cycles    at most 1,200
lines covered                        743 of 743 (100%)    709 of 709      90%
branches covered                     345 of 346 (99.7%)   328 of 328      90%
mutants caught, all modules          28 of 30             28 of 30        26 of 30
mutants caught, control logic        19 of 20             19 of 20        14 of 20
==================================== ==================== =============== ===============

The branch that the locked testbench leaves out is the readout's clear with
an image still waiting for the one ahead (rtl/sardinella_readout.sv, the else
arm of the clear), which the port bench's output_reset check reaches. The
survivors are mutants 1, 2 and 91, as in release 2.1.

8.1 Port bench
--------------

The locked testbench passed release 2.1's RTL, so its runs reach none of the
cases below. tests/port_bench.sv drives the block at its ports only, with clk_core at 85 MHz, clk_in at 51.2 MHz and clk_out at
62.5 MHz. Every integration carries the same two frames, so the first image
sent undisturbed is the reference for every later one, and every header's
fields are checked. make port_bench runs each check below alone in both
builds (FFT_PATHS = 2 and 1), and a run passes only if the simulator also
exits 0, so a design assertion fails it. While eco/ holds a patch, the bench
and its cases run on a copy of rtl/ with the patches applied, which is the
RTL of the ECO release.

============= ===================================================================
Check         Case and rule
============= ===================================================================
output_reset  out_ready low with 20 to 120 words of an image left, for three frame
              intervals, then rst_out_n for 1 to 3 clk_out cycles at a random
              phase, five times. out_valid falls at once, the rest of the image is
              dropped, and the next two images follow whole and in sequence.
padded_flag   rst_core_n for 2 to 22 ns with 100 to 900 words accepted, the zero
              words accepted, then rst_out_n for 1 to 100 ns, three times. The
              image has exactly 1,025 words and the next header is 0x80000002.
padded_header rst_core_n in mid-image and the zero words accepted, then the
              next header (0x80000002) held by out_ready for 500 ns and dropped
              by rst_out_n. The header after the release is 0x80010002.
padded_paid   rst_core_n in mid-image and the zero words accepted, then the
              next header (0x80000002) accepted and rst_out_n 0.5 to 15.5 ns
              after that edge for 1 to 51 ns, five times. The header after the
              release is 0x00010002.
end_stall     out_ready low with each of 150 to 178 words left, for three frame
              intervals. No assertion fires and every later word is right.
============= ===================================================================

In padded_paid the header is taken as accepted at the clk_out edge at which
the bench's monitor takes it, and rst_out_n is timed from that edge, so it
always falls before the next rising edge. Two of the five cases place it
within 3 ns of the accepting edge, two within 2 ns of the next edge, and one
anywhere in the window. The rest of image 0 is dropped with the reset, so
the next word sent is the header of image 1.

make port_bench_cases undoes each part of the mend on a copy of the RTL and
requires the matching check to fail: the header issued without waiting for
the image ahead (output_reset), the padded flag cleared by an output reset
alone (padded_flag), the padded flag paid when the header is popped rather
than accepted (padded_header), the held acceptance cleared by the output
reset before the flag reads it (padded_paid), and the sequencer's check
reading the readout's active flag (end_stall). Each fails. On the RTL of release 2.1 all three checks
then in the port bench failed in both builds (padded_header was added
later): the first header after the output reset carried
sequence 3 where 2 was due, the header after the zero words was 0x00000002,
and the sequencer's assertion fired with 162 to 165 words left.

8.2 FIFO tear bench
-------------------

A zero-delay simulation resolves an asynchronous reset before or after a
clock edge, never across it. tests/fifo_tear_bench.sv makes the race happen
in both FIFO sizes of the block (66 x 16 at 51.2 against 85 MHz, and 32 x 160
with word gates at 85 against 62.5 MHz): wr_rst_n falls 0.1 to 1.5 ns
before a write edge while a write is offered, and the write pointer's
advance input is forced high for that edge, so the pointer takes the write
while the entry's flops keep a word read a lap earlier. The read side keeps
popping, and every word popped must have been written whole, in order and
once. Each size takes 64 such edges at fills from 0 to DEPTH - 1, with the
read clock's phase drawn anew each time, and six plain write resets in
traffic, and the port must reopen within 16 write cycles of each release.

make fifo_tear_bench_cases runs it on two edited copies of the FIFO, which
must fail it: the read side synchronizing the live write pointer, and a
pointer copy that the write reset does not stop. Both fail. The FIFO of
release 2.1 failed it with 30 stale words in each size.

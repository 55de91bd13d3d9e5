..
   ===========================================================================
   14-release-1.1-eco.rst  Release 1.1 as an ECO on release 1.0
   ===========================================================================

=================================================
Runs 14 and 15: release 1.1, reserved beats as ECO
=================================================

Release 1.1 discards a reserved beat (type 3) without setting the error flag
of the next image header (Interface specification, section 3.6). The change
was made after hand-off, so it was made as an ECO on the routed database of
release 1.0 (run 13). The frozen RTL, model, testbench and scripts were left
as they are. The change is two patches in eco/, one for the RTL and one for
the model and testbench, which make applies to a copy of rtl/ and tb/. It
changes no unit, memory, clock or floorplan of the design specification, so
the plan was not reviewed again.

Run 14 was the first whole sign-off of the ECO, from commit 31a283d with the
ECO's sign-off configuration (committed next as 0eca9aa) in the working
tree, on a copy of run 13's release 1.0 build. Run 15 was ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of the release commit, which
rebuilt release 1.0, signed it off, applied the ECO and signed that off.

1 The change and its cone
=========================

The patched RTL was synthesized with release 1.0's script and settings.
eco/find_patch.py then simulated the release 1.0 routed netlist and the
patched netlist on the same 4,096 random values of every port, register
output and SRAM output, with scan_en and test_mode low, and compared every
register input, SRAM input and output port. One of 9,593 endpoints changed,
the data input of u_parser.stream_error, which is the register behind the
error flag.

The script then looked for the smallest patch, in the order given below.

============================================== ============================================
Patch                                          Result
============================================== ============================================
metal only: one pin of the register's first    none. The reserved-beat and voltage terms
40 gates moved to a tie cell or to a net of    share one two-input NAND of type bit 0 and
its first 300 gates, or two pins of the gate   frame_active (types 1 and 3 both have bit 0
that drives the register                       set), and no existing net or tie separates
                                               them
one new gate on a pin of the driving gate,     sky130_fd_sc_hd__and2_1 of the NAND's output
inputs from the nets of its nearest 40 gates   and the type's bit, on pin A1 of the a211o
                                               that drives the register
the patched netlist's cone, cut where the      9 cells added and 4 removed
release already has the same function
============================================== ============================================

The change could not be carried by the cells of the release alone, because the
release has no spare gates, and the metal-only search found no pin that a tie
or an existing net could take. It was therefore made with one new cell, and
no existing cell was moved. The sweep for gates that nothing reads any more
removed none, since the NAND (u_parser._0814_) still feeds another gate.

2 Size of the change
====================

The estimate was written before the layout run, and the sign-off
configuration's goals were set from it. The results of the patch stage and of
the sign-off command's frozen check are given below.

==================== ========== ============= ==================
Figure               Estimate   Patch stage   Frozen check
==================== ========== ============= ==================
cells added          1          1             1 (cells_added)
cells removed        0          0             0 (cells_removed)
cells resized        0          0             0 (cells_resized)
cells moved          0          0             0 (cells_moved)
nets routed again    3          3             3 (nets_rerouted)
==================== ========== ============= ==================

The new cell stands at x = 548.78, y = 848.64 um, among its loads in the
parser. Four fill cells of its row were taken out to free its sites, and the
release's finish stage filled the rest again. The nets routed again were the
new net (eco_net_1), u_parser._0018_, which lost a load and gained one, and
_3973_, which gained one. The router reported no violation, OpenROAD's
antenna check of the patched layout found none, and no clock cell or net was
touched (the patch stage stops on a clock or supply net).

The frozen check read the release 1.0 layout as its start and passed its six
items with no change: ports, pins, pin order, outline, clock tree and
placement. Base layers were not held, since a cell was added.

3 Timing, power and clock
=========================

The figures before and after the ECO are given below, from the sign-off
command's runs on release 1.0 (run 13) and on the ECO (run 14). The trunk
record of each comes from its own routed layout and extracted parasitics.

============================== ======================== ========================
Figure                         Release 1.0 (run 13)     Release 1.1 (run 14)
============================== ======================== ========================
setup slack, ss                +1.2135 ns               +1.2135 ns
hold slack, ff                 +0.0635 ns               +0.0635 ns
clock pin slew, tt             106.1 ps                 106.1 ps
power, IR drop                 97.995 mW, 0.70%         97.995 mW, 0.70%
cell area                      538,038.5 um2            538,044.8 um2
placed cells                   46,339                   46,340
wire length                    3,368,115 um             3,368,142 um
core insertion, ss             3.440 ns                 3.440 ns
core skew ss, tt, ff           0.235, 0.160, 0.122 ns   0.235, 0.160, 0.122 ns
gated share                    98.7%                    98.7%
============================== ======================== ========================

The ECO left the release's margins as they were, the core insertion margin of
0.060 ns at ss among them. The trunk record of the ECO's layout (strict, with
its match check against the layout and the sign-off run) differs from release
1.0's only in its header lines: every tap, cell, arrival, insertion delay,
skew and slew at the three corners is the same to the last digit printed. The synthesized patched netlist has 39,388 cells
against release 1.0's 39,338, since synthesis maps the whole design again,
but it serves only as the reference of the equivalence check, which proved
the ECO's layout equal to it.

4 Testbench
===========

The patched malformed run checks each image's error flag on its own, against
the rule, besides comparing the header with the model. Reserved beats leave
the flag low alone, between frames, inside an open frame and back to back,
and each other case of section 3.6 still sets it. The run was seen to fail in
both directions, as listed below. Every other run passed in both.

===================================== ==============================================================
Bench on RTL                          First failing lines of the malformed run
===================================== ==============================================================
patched bench on release 1.0 RTL      ``image 1 error flag 1, expected 0 (one reserved beat alone)``,
                                      the same for images 2 to 4, and ``9 headers with the error
                                      flag, expected 5``
release 1.0 bench on patched RTL      ``image 1 header 00010002 (... error 0 ...), expected 40010002
                                      (... error 1 ...)`` and ``5 headers with the error flag,
                                      expected 6``
===================================== ==============================================================

The mutant run on the patched design caught 29 of 30 mutants and 19 of 20 in
control logic, with the survivors of release 1.0.

5 Run 15: clean sign-off of both releases
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
1ce996f with an empty build folder, in 2 hours 44 minutes on a machine shared
with a CI run and run 14's sign-off. Its two verdicts were::

   SIGNOFF PASS sardinella_epic: 28 passed; not applicable: lock, frozen,
   rebuilt, levels, faults, record
   SIGNOFF PASS sardinella_epic-eco: 29 passed; not applicable: lock,
   rebuilt, levels, faults, record

and make signoff ended with "signoff: every step passed": scan shift, the
four-state check, the trunk record (strict) and its match, and the floorplan
check on release 1.0's layout, then the same checks on the ECO's layout. The
lock check has no lock to compare in a checkout outside the project's folder;
in run 14, inside it, it passed. The ECO's frozen figures met its goals:
cells_added 1 (at most 1), cells_removed 0, cells_resized 0, cells_moved 0
(each at most 0) and nets_rerouted 3 (at most 3). The ECO's figures were
those of run 14 to the last digit, its trunk record equalled release 1.0's in
every figure (insertion delay 3.440 ns and skew 0.235 ns at ss, gated share
98.7%), and runs/signoff.csv came out equal to the committed file. make
views_check then read every view of the ECO back and passed.

6 Failed and unchecked
======================

The first two layout runs of the ECO stopped. In the first, the patch stage
read a setting that make did not export. In the second, the release's antenna
stage found no violation in its first round and then asked the router for its
violation count in a session that had not routed (DRT-0002). The antenna check
of the patched layout was therefore moved into the patch stage, and the
release's antenna stage is not run on the ECO. A violation would stop the
ECO there, and it would then need a repair of its own.

The random comparison that found the changed endpoint is no proof. The proof
is the sign-off command's equivalence check of the ECO's layout against the
patched netlist, which passed. The metal-only search covered the pins and nets
named in section 1 and no wider rewiring. As for release 1.0, the DRC deck
checked no density and treated the SRAMs as black boxes, and figures through
the SRAMs rest on a typical-only view.

..
   ===========================================================================
   69-release-2.3-eco.rst  Release 2.3, the padded flag's payment as an ECO
   ===========================================================================

======================================================
Runs 69 to 72: release 2.3, a metal-only ECO on 2.2
======================================================

Release 2.3 pays the padded flag when an output reset falls in the clk_out
cycle after the header that carries it was accepted. In release 2.2 the
register that holds the acceptance for one edge (u_output_port's
header_accepted_q) was cleared by the output reset, so such a reset left the
flag owed, and the next header carried it again (0x80010002 where 0x00010002
is due). The register now has no reset. The change was first built as a new
layout (run 69), which did not route, and is released as a metal-only ECO on
release 2.2's routed database (runs 70 to 72). Run 72 is the release.

1 Run 69, a new layout
======================

Run 69 was ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean
clone of commit 2104487, whose RTL holds the change. Synthesis returned
45,325 cells against release 2.2's 45,601 (its own count) for the one
register, and the run stopped at global route, which ended with
congestion left.

Global placement came out as release 2.2's did (final overflow 0.097 in
both). The difference arose in the setup repair
before the clock tree, which removed 6,861 of the placer's timing buffers
and added 4,012, against 8,438 and 6,383 in run 68, and which took back its
last step. The figures below compare the two builds, the wire length being
the sum of each net's bounding box over cell origins.

============================================ ================ ================
Figure                                       Run 68           Run 69
============================================ ================ ================
wire length after the setup repair           4.61 m           5.71 m
nets longer than 1 mm after it               84               412
placer timing buffers left at global route   14,487           15,441
tracks over the adjusted capacity            16,211           93,847
tightest area, of what routing can fill      126%             2,160%
============================================ ================ ================

The global route warned that 15% of the die asks for more than detailed
routing can fill, where run 68 gave no such warning. The congestion spread
over x = 2,600 to 3,500 um and y = 200 to 1,000 um, the pi and output
regions, well beyond the read multiplexer's column that bounded release
2.2. No setting was tried on this netlist. The change is one register's
reset, which the spare path can make on release 2.2's layout without moving
any cell.

2 Run 70, the ECO on a copy of run 68
=====================================

Run 70 was ``make eco THREADS=4`` and ``make eco_signoff`` on a copy of run
68's build folder, with eco/padded_payment.patch. Its first patch search
took the patched register for a new one, since synthesis named it
header_accepted_q$_SDFF_PP0_ against the base's header_accepted_q$_DFF_PP0_,
and chose a spare dfrtp and a spare a21oi on nine nets; the patch stage then
stopped on the spare a21oi's output, which had no access point. After the
search was mended (commit aba0def) it reported::

   register renamed        u_output_port.header_accepted_q$_SDFF_PP0_ as u_output_port.header_accepted_q$_DFF_PP0_
   endpoints changed       1
     u_output_port.header_accepted_q$_DFF_PP0_/RESET_B
   metal-only patch        yes
     u_output_port.header_accepted_q$_DFF_PP0_/RESET_B moves to tie 1
   nets routed again       2

The pin moved from net11109, a leaf of the output reset tree, to the HI
output of the tie cell beside it (u_output_port_running_q__DFF_PP0__28211,
net28211). The router left no violation and no antenna net, on li1, met1 and
met2. The ECO's sign-off ended::

   SIGNOFF FAIL sardinella_epic_85-eco (not signed off): 29 passed; failed: frozen, record; not applicable: rebuilt, levels, faults
   fail layer/via2: 1 changes: net11109 (M2M3_PR gone from 3355.47 516.325)
   fail layer/met3: 1 changes: net11109 (M2M3_PR gone from 3355.47 516.325)

The reset net had run on met3 in the base, so via2 and met3 left the kept
layers (commit fd473d3), and the frozen check alone then passed with 11 of
11 items. The record check fails on any run without --record, which has no
row for the new configuration yet.

3 Run 71, the first release build
=================================

Run 71 was ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean
clone of commit fd473d3, from 03:16 to 04:35. It rebuilt release 2.2, signed
it off with figures equal to run 68's, applied the ECO and signed off its
layout::

   SIGNOFF PASS sardinella_epic_85: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sardinella_epic_85-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Of the project's own steps, the trunk record failed on both layouts on the
insertion delay, as in run 68, and the change report stopped on the ECO's
layout: the changed endpoint's pin is driven by a tie cell there, so no
timed path ends at it, and the report took that for an error. Commit
0a651c1 makes the report name the tie driver of such a pin, and keeps the
error for an untimed pin driven by logic or by a port.

4 Run 72, release 2.3
=====================

Run 72 was ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a clean
clone of commit 0a651c1 with an empty build folder, from 04:41 to 07:29.
CI ran at the same commit beside it for its first 25 minutes and passed.
The sign-off command's verdicts, and the ECO's frozen and goals checks, were::

   SIGNOFF PASS sardinella_epic_85: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sardinella_epic_85-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed, 815 s
   PASS  goals        8 of 8 items passed, 0 s

The ECO's figures against the base's, both from run 72 (runs/signoff.csv)::

   figure               sardinella_epic_85   sardinella_epic_85-eco
   setup_slack_ns       1.15596              1.15596
   hold_slack_ns        0.062399             0.062399
   power_mw             110.9                110.901
   timed_endpoints      51396                51394
   excepted_endpoints   3902                 3900
   wire_length_um       4.22891e+06          4.22896e+06
   bench_frame_cycles   1158                 1158

The two timed and two excepted endpoints fewer are the register's reset
pin, whose recovery and removal checks, reached from rst_out_n under the
reset ports' exceptions, are gone now that the pin is tied. The ECO
configuration's synth_cells (45,318) counts the patched RTL's synthesis,
which serves only the netlist comparison; the layout keeps release 2.2's
45,594 synthesized cells, with none added.

The patch search and the change report gave::

   endpoints changed       1
     u_output_port.header_accepted_q$_DFF_PP0_/RESET_B
   patch chosen            metal
   cells added             0
   pins moved              1
   nets routed again       2

   base  endpoint u_output_port.header_accepted_q$_DFF_PP0_/RESET_B setup ss_100C_1v60   slack    5.751 ns
   base  endpoint u_output_port.header_accepted_q$_DFF_PP0_/RESET_B hold  ff_n40C_1v95   slack    3.073 ns
   base  net      net11109                                         160.8 um  li1 met1 met2 met3
   base  net      net28211                                          42.5 um  li1 met1 met2
   eco  endpoint u_output_port.header_accepted_q$_DFF_PP0_/RESET_B setup ss_100C_1v60   tied by u_output_port_running_q__DFF_PP0__28211/HI (sky130_fd_sc_hd__conb_1) on net28211, not timed
   eco  net      net11109                                         188.6 um  li1 met1 met2
   eco  net      net28211                                          71.3 um  li1 met1 met2

The mask difference of the two GDS files found no base layer changed and
five metal and via layers changed, within x = 3,322 to 3,385 um and y = 497
to 559 um::

   met1.drawing   XOR 4.860 um2
   via.drawing    XOR 0.495 um2
   met2.drawing   XOR 10.745 um2
   via2.drawing   XOR 0.200 um2
   met3.drawing   XOR 4.940 um2
   PASS  no base layer differs, as a metal-only change requires

The other project steps on the ECO's layout: scan shift 15 of 15 chains
passed, the reset-known check passed on RTL and netlist, the floorplan and
scan checks passed with 0 spares taken, and every view passed its check.
The trunk record failed on both layouts on the insertion delay, 3.667 ns at
ss against 3.5 ns, as in run 68, with skew 0.323 ns, 99.0% gated and a
clock pin slew of 0.126 ns passed. make signoff ended::

   signoff: failed: trunk_record eco_trunk_record

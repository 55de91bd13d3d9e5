..
   ===========================================================================
   design_review.rst  Review findings and the tests that cover them
   ===========================================================================

=====================================
sardinella-epic: Design Review Record
=====================================

1 Findings on the architecture plan
===================================

The plan was reviewed before design work by working concrete cases through it.
Each finding below was shown with a failing case, and the plan was corrected.
The last column names the bench run or layout run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The next integration's column pass waited for the whole readout, so the first frame after each readout took about 1,780 cycles against 1,200.
     - serious
     - The first frame of an integration overwrites the image. Readout uses only the image read ports in the column pass's write order. The column pass holds only before it would overwrite an unread pixel, a 48-word output FIFO keeps the hold short, and an integration is at least two frames.
     - bench run test=workload (FIGURE frame_cycles at most 1,200), run test=stalls
   * - DR-2
     - The sg gate closed after the row pass, so the last write-backs were lost and every image was wrong.
     - serious
     - sg stays open through the row drain, and every gate stays open until the last write of a phase into its memories is captured.
     - every bench run (model comparison), RTL assertion that no macro is accessed with its gate closed
   * - DR-3
     - Readout started at the frame count while the final frame still wrote both image bank ports.
     - serious
     - Readout starts after the final frame's last power write.
     - RTL assertion on the image read ports, model comparison at every integration boundary
   * - DR-4
     - Row outputs written back in bit-reversed arrival order put both power lanes on one image bank.
     - minor
     - The row pass writes output k to grid column k.
     - RTL assertion on grid and image bank ports, model comparison
   * - DR-5
     - End macros flush with the core edge left their outer side pins unreachable.
     - serious
     - A 30 um channel with a placement blockage between each end macro and the core edge.
     - floorplan check in CI (end channels and blockages); run 05: routing check with no open and no router violation, and LVS passed with every pin of the position table and image bank 1 on its net
   * - DR-6
     - Macro pins lie on three edges, so about 55 nets pass through each gap.
     - minor
     - The plan states the real pin edges and the gap width is checked against them.
     - run 03: global route with no overflow on real tracks (2,036 edges over the derated capacity, each with free tracks); run 05: routing check with no open
   * - DR-7
     - A zero shifted through a reset synchronizer reset that domain in mid-shift.
     - serious
     - While test_mode is high each domain's reset comes straight from its port.
     - make scan_shift on the routed netlist of run 05: 12 chains flushed with zeros, ones and random bits, no internal reset event; with the bypass turned off (tests/cases/scan_shift) it shows 853
   * - DR-8
     - An output reset during readout lost the FIFO's words while the core went on sending, so the transport took a pixel for a header.
     - serious
     - After rst_out_n the next word is a header; an image cut short by a core reset is completed with zero words and marked in the next header.
     - bench runs test=reset_out and test=reset_core

2 Findings of the second review
===============================

A second reading of the plan gave the cases below. Each was checked against the
design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - SR-1
     - A readout hold froze the FFT paths after the next frame's scatter had begun, and that frame's row pass started into them.
     - serious
     - Fixed in the plan before the RTL. The hold is decided where samples enter the paths, the scatter lanes never hold, and a row pass starts only after the previous column pass's last power write.
     - bench run test=stalls (out_ready low for the last 70 pixels and for long stalls)
   * - SR-2
     - A reset of one interface domain could not clear the FIFO side behind a closed regional gate.
     - serious
     - Fixed in the plan before the RTL. A clear handshake crosses on ungated clocks, the sequencer opens the region's gate while a clear is pending, and both ends stay closed until both have acknowledged.
     - bench runs test=reset_out and test=reset_in (rst_out_n and rst_in_n pulsed while their regions are idle)
   * - SR-3
     - The plan's rules for out_data during an output reset contradicted each other.
     - moderate
     - Settled in the Interface specification: rst_out_n drops out_valid and discards the presented word and the rest of the image; the held-word rule applies to rst_core_n and rst_in_n.
     - bench run test=reset_out (rst_out_n with a word presented)
   * - SR-4
     - A frame cut short by an input reset left its antennas in the grid for the next frame.
     - serious
     - Fixed in the plan before the RTL. An abandoned frame is drained and the grid cleared before the next scatter, and the frame is not counted.
     - bench runs test=reset_in and test=malformed
   * - SR-5
     - A configuration beat could change the integration length of a frame before it.
     - moderate
     - Settled in the Interface specification: the length is captured at the header of each integration's first frame.
     - bench run test=config

3 Findings on the rebuilt core clock
====================================

The core clock was rebuilt to meet the insertion delay and skew targets
(Design Specification, sections 5.2 and 5.3). A reviewer who had no part in
the rebuild read the requirements and those sections, recomputed the budget
from the Liberty of all three corners and worked the cases below on two
routed trials of the rebuilt clock (runs 09 and 10 of runs/). The cases that
passed were the enable timing to the far gates (setup slack +8.76 to +9.58 ns
at the slow corner), the spread of the cells across corners, the SRAM write
clock chains, scan shift through the three root muxes with every gate open,
the four-state reset check, the gated share (98.75%), one gate per region and
met5 carrying only the arms.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - CR-1
     - The budget loaded each tree level with clkinv_8 inputs where the next level is a clkinv_16, and read only rising arcs. With the stated loads and the right edges pi came to 3.57 to 3.70 ns, and run 10 measured 3.427 ns, 0.073 ns under 3.5.
     - serious
     - The budget script follows the edge through each inverter, loads each level with its next level's pins, and takes the tree builder's fanouts of the trials; it gives 3.397 ns for pi and 3.08 to 3.30 ns for the rest, against 3.24 to 3.43 ns measured in runs 08 to 10.
     - make clock_budget; trunk record of run 13 (pi 3.440 ns at ss against its budget of 3.397 ns, 3.5 ns met)
   * - CR-2
     - The iw and pi gate clock pins see 0.240 and 0.181 ns of slew at the typical corner, from one clkinv_16 driving 1.7 and 1.1 mm of met5.
     - minor
     - Not changed. The sign-off clock slew limit applies to register and SRAM clock pins, which the far gates' slew reaches only through the gate and the region's driver (0.113 ns at most at the typical corner in run 10). A repeater on the long arms would cost pi about 0.2 ns that its budget does not have. The gates' own slew is within the Liberty's limit, and its delay is in the budget.
     - run 13: the sign-off command's clock check passed, and the trunk record's largest register or SRAM clock pin slew is 108 ps at tt
   * - CR-3
     - Core skew 0.609 ns at the slow corner in run 10: the balance stages were chosen on estimated wires with a whole stage as the step, iw was 0.22 ns early and got none, and routing then added 0.45 ns to pi against 0.10 ns to iw.
     - serious
     - The ECO stage measures the taps again on extracted wires and adds the stages that bring each nearest to the slowest, counting the stages of a gate for the SRAM chains behind it; the tree stage balances the chains after their gates.
     - trunk record of run 13: skew 0.235, 0.160 and 0.122 ns at ss, tt and ff
   * - CR-4
     - The specification said that the three arms run on one met5 track, but the far-west and west arms run side by side from the drop to the sg gate.
     - minor
     - The specification states a track for each arm where they run side by side.
     - trunk record of run 13, route table (far-west and west arms side by side from x = 2,110 to 1,532 um)
   * - CR-5
     - The specification claimed an equal depth for every path from the pin, but the paths to the sinks are 8 to 11 cells deep.
     - minor
     - The claim is removed; the skew's movement with the corner is measured by the trunk record at all three corners.
     - trunk record of run 13 at all three corners

4 Findings on release 1.2
=========================

Release 1.2 folds release 1.1's rule into the RTL, puts the bus pins in index
order, adds spare cells and rebuilds the core clock for a lower insertion delay
(Design Specification, sections 5.2, 5.3, 6.3, 6.5 and 8). A reviewer who had
no part in these changes read the requirements and the changed specification,
recomputed the clock budget from the Liberty of the slow and typical corners
with the budget script, and worked the cases below. The cases that passed were
the clock's sense through every inverter chain in both modes, the slew of the
arm segments and leaves at the typical corner, the enable timing to the far
gates (about 9 ns of slack), hold at the gates' latches, the spare count
(1.38% of the synthesized cells), the spares' known state, the pin pitch of
the reordered buses and the reserved-beat rule against the Interface
specification. Equivalence with the spares in was not checked by the review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - RV-1
     - The budget of the changed plan gave pi 3.567 ns, over the specification's 3.5 ns, and three regions over the release's 3.25 ns, because the three-inverter arms cost 0.29 to 0.34 ns over a single inverter.
     - serious
     - The budget model is conservative by 0.1 to 0.25 ns against the routed trials (runs 20 to 24). The east arm is fed by the mux itself with two inverters, which spares pi the stem's delay. The release's 3.25 ns was missed after the attempts of runs 16 to 24, and the best figure is given in the README and the trunk record.
     - runs 16 to 24 and the trunk record of the release run
   * - RV-2
     - By the budget model, three-buffer SRAM write clock chains arrive after the iw and sg trees, so balance stages could not line them up.
     - serious
     - Not borne out: the routed chains arrive 0.2 to 0.3 ns before their region's latest flops and take balance stages. The ECO stage balances them in two rounds on extracted wires.
     - trunk record of runs 23 and 24 (SRAM write clock pins within the regions' ranges)
   * - RV-3
     - The folded rule would meet release 1.1's patch again in make signoff, which would fail on a patch that is already applied.
     - serious
     - The patches and the ECO's sign-off configuration were removed in the freeze commit, and make builds no ECO while eco/ holds no patch. Section 8 now says so.
     - make signoff of the release run ("eco/ holds no patch")
   * - RV-4
     - The spares' tied inputs give 516 constant outputs, which the structure check would fail unless listed.
     - serious
     - Not borne out: the structure and crossings checks of the sign-off command passed on a routed trial with the spares (6 of 6 and 7 of 7 items). An ECO that clocks a spare flop lists it under the frozen check's exceptions (section 6.5).
     - run 22 (structure, crossings), sign-off of the release run
   * - RV-5
     - Halving by count cannot give the 40 and 56 leaves of iw and sg.
     - minor
     - The splits cut by count in the ratio of the parts, so a split into five or seven gives exactly that many parts. Section 5.2 now says so.
     - clock_regions report of the clock-tree stage
   * - RV-6
     - The budget leaves out the delay of the clock port's driving cell.
     - minor
     - The measured figures include it (about 0.04 ns at the pin). The budget is stated as from the pin.
     - trunk record
   * - RV-7
     - Sections 5.2 and 6.4 still gave the release 1.0 gate arrivals, a sequencer by the trunk root and a single met5 track, and did not say that taps sit only where the arm's count gives the clock's sense.
     - minor
     - The arrivals, the sequencer's place, the tracks and the rule for taps are corrected.
     - Design Specification, sections 5.2 and 6.4
   * - RV-8
     - A spare flop in the in or out group clocked from a core leaf and reset by rst_core_n would make an unsynchronized crossing.
     - minor
     - A spare flop takes a leaf and the synchronized reset of the domain of the logic it joins (section 6.5).
     - spare flop trials, runs 30 and 32 (a parser register on an iw leaf and the core reset's tree)
   * - RV-9
     - Section 7 said every flop becomes a scan flop, and the slew figure for a clocked spare flop was low.
     - minor
     - Section 7 excepts the spare flops, the figure is 8 ps, and the trunk record leaves spare flops out of the gated share.
     - trunk record of the release run

5 Findings of the release 1.3 work
==================================

Release 1.3 changes no unit, memory, clock or floorplan, so the plan was not
reviewed again. The findings below were met while the ECO and the spare flop
path were built, each with the case that showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - The reserved-beat term needs two spare gates, and the spare search over the nets of the base cone's first 40 gates (about 200 nets) had not ended after 16 minutes.
     - serious
     - The search tries first the base nets that the patched netlist's own cone reads, in either polarity, and falls back to the wide pool only if that fails. It found the patch in under 4 minutes.
     - run 27, make signoff of run 29
   * - EC-2
     - The floorplan check held every spare to the free-spare rules, so the ECO layout failed on the two spares that it took (4 inputs off the tie net, 2 outputs with a load).
     - minor
     - The spares that the patch stage reports as taken are named to the check, which counts them as taken and requires each to drive a load. Every other spare must still be free.
     - tests/cases/bad_spares.tcl, the routed ECO check of run 29
   * - EC-3
     - make eco_signoff judged the patched sources as they were when the layout was built, so a later bench patch was not seen and the bench failed on image 3.
     - minor
     - make eco_signoff makes the patched copy again first.
     - run 27 (failing), run 29

6 Findings on the 85 MHz grade
==============================

The grade runs clk_core at 85 MHz with release 1.3's function (Design
Specification, section 9). The plan of the grade was reviewed before its
RTL, and findings SG-1 to SG-5 came from that review. A reviewer who had no
part in the work then read the requirements, the changed specification, the
Interface specification, the grade's limits and the RTL that the grade
changes, worked the cases below by reading, and ran no tool. The reviewer
confirmed that the 160-word FIFO's Gray pointers take single-bit steps over
their 320 codes, the wrap included. Findings GR-1 to GR-12 are that review's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - At 85 MHz the link takes 1.36 core cycles a word, so the 48-word output FIFO held the first frame of every integration to 1,284 cycles.
     - serious
     - A 160-word FIFO on the scan chains (section 9.3).
     - run 35 (1,284 cycles with 48 words, 1,158 with 160), bench_frame_cycles of run 47 (1,158)
   * - SG-2
     - The bench's core period defaults to 13.333 ns, so a run without a period would measure the frame at 75 MHz.
     - serious
     - design.json gives clk_core 11.765 ns, and sign-off adds +period_ns=11.765 to every bench run.
     - the bench check of every sign-off run of the grade (runs 35, 39 and 47), which confirms the applied period
   * - SG-3
     - A register on the scatter's read or write route through the grid bank ports would lose a forwarded update of antennas four apart.
     - serious
     - No register is added anywhere in the RTL but the FIFO's storage, and the scatter loop keeps four cycles from issue to write (section 9.5).
     - the conflicts run of the bench at 85 MHz in runs 39 and 47
   * - SG-4
     - Bounds left at 13.0 ns in the func, shift and flow constraints break the 11.5 ns limit.
     - serious
     - Every set_max_delay is 11.5 ns in all three constraint files.
     - sign-off timing of runs 37, 39 and 47 (max_delays_ns = 11.5, the sdc and exceptions checks passed)
   * - SG-5
     - Budget figures of the plan (the grid bank 3 read path, the enable budget, the flop share, the clock ratio).
     - minor
     - Section 9.2 gives the measured families of release 1.2 and of the trial at 85 MHz.
     - runs 33 and 34
   * - GR-1
     - The grade's netlist fills the kept outline to 49.2% at the floorplan, not 46%, and 46% would need a core of about 4.53 mm2, above the 4,400,000 um2 limit.
     - serious
     - The outline stays release 1.2's, since the grade must drop into the same slot. Section 9.1 states that the 46% start holds for release 1.2's netlist, and the floorplan check's range of 46 to 58% holds the grade.
     - the floorplan check of run 47 (49.2% at the floorplan, 55.4% routed)
   * - GR-2
     - pi's sinks grow from 2,236 to 5,824, so its tree needs five levels, and every region is balanced to the latest, which can pass the 3.5 ns insertion limit.
     - serious
     - The tree was built again for the new sinks. Seven other trees were tried (runs 40 to 43 and 48) and none was faster; the cuts across the axis of smaller spans and the balance without room past the latest sink took 0.041 ns off (section 9.6). The limit is still missed.
     - trunk record of run 47 (3.531 ns at ss, against 3.572 ns in run 39), listed as open
   * - GR-3
     - The decision to add no pipeline stage rested on a trial with the 48-word FIFO and 12 chains.
     - serious
     - The grade with the 160-word FIFO and 15 chains was routed and signed off (run 39). Section 9.2 marks the SRAM paths as estimates.
     - sign-off timing of runs 39 and 47 (setup +0.974 ns and hold +0.129 ns in run 47)
   * - GR-4
     - The depth was derived from pixel 953 alone, while the hold is also tested on every flush sample, and the claimed stall margin did not hold.
     - minor
     - Section 9.3 derives both holds (137 and 180 words) and gives the frame's real margin (42 cycles, about 31 words of out_ready stall).
     - run 35
   * - GR-5
     - New scan pairs between the old ones would break the bus order of section 6.3 and its floorplan check.
     - serious
     - The three new pairs stand east of pair 11, so both buses keep their index order, and the check keeps its rule.
     - the floorplan check of run 47, tests/cases/scan_pair_moved.tcl
   * - GR-6
     - 5,120 more storage flops on pi's clock add dynamic power and drop at the east end, with no figure in the plan.
     - serious
     - Power and IR drop were measured at sign-off. Release 2.0 added no per-word clock gates and gave as its reason that a gate would put its delay on top of pi's tree (GR-2). That reason was wrong: a local gate stands at the foot of the tree and drives its word as a leaf driver does, and the tree above it serves 862 sinks in place of 5,824. Release 2.1 gates every word (Design Specification, section 10), and its budget by level is given there. The gate and the driver that its word needs do cost time on the words' own path, which section 10.4 measures.
     - power and IR checks of run 47 (127.7 mW at tt on the workload, 0.88% and 0.89% drop) and of the release 2.1 sign-off run
   * - GR-7
     - The 11.5 ns bound on the Gray pointers leaves 0.265 ns to the core period, less than the clock's uncertainty.
     - minor
     - The bound is the specification's limit. The crossing paths are much shorter than it, and sign-off's crossing check passes.
     - the path delay group and the crossings check of runs 39 and 47
   * - GR-8
     - The FIFO held full, its wrap at 159 and a reset with more than 48 words buffered have no named test.
     - minor
     - The testbench is locked for the grade. Its stalls run holds out_ready low for up to 1,500 cycles, which fills all 160 words, every image wraps the pointers six times, and the reset_core and reset_out runs reset a side with the FIFO full. Coverage of the RTL is 100% of lines and branches.
     - the bench and coverage checks of run 47
   * - GR-9
     - The spare count no longer follows one group per 1,000 cells.
     - minor
     - Section 9.1 states the exception and its reason.
     - spares report of run 47 (43 groups, 559 cells)
   * - GR-10
     - The FFT_PATHS sizing rule would pick one path at the grade's cell count.
     - minor
     - Section 3.6 fixes FFT_PATHS at 2 for the grade.
     - document only
   * - GR-11
     - Statements made stale by the grade (the clock ratio of section 5.4, the reserved-beat rule of section 3.8, the macro power of section 6.4, the read data margin of section 4).
     - minor
     - Each is corrected in its section.
     - document only
   * - GR-12
     - The integrator's list lacks the clock, the moved and added pins, the chains, the power and the port behaviour.
     - minor
     - The Integration notes give what release 2.0 changes for the chip (section 14).
     - make lef_compare on run 47's abstract against release 1.2's

7 Findings on release 2.1
=========================

Release 2.1 puts each word of the output FIFO behind a local clock gate
(Design Specification, section 10). A reviewer who had no part in the work
read the requirements and the changed specification, worked the cases below
by hand and from the kit's Liberty at the three corners, and ran no flow
tool. Findings LG-1 to LG-5 are that review's, and LG-6 to LG-11 are the
cases that it worked without finding a fault, with what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LG-1
     - The latest word of the plan's budget reached 3.38 ns on estimated wires, which routing raises past the 3.5 ns insertion limit, and the plan's load on each gate-level inverter (0.35 pF) was low: the 160 gates and their wire come to about 1.9 pF.
     - serious
     - The branch was rebuilt with lighter stages (LG-2). No form of it met the limit: the words' path has the gate and the word's driver where the flops' path has two inverters, and the branch to 160 gates over the array takes four stages. Section 10.4 gives the budget, the trials and the routed figure, which stays open.
     - runs 51 to 54 and the trunk record of the release run
   * - LG-2
     - With 40 gates on each gate-level inverter, the gates' own clock pins see about 0.3 ns of slew at tt, against the 150 ps limit.
     - serious
     - The gates take the clock through four levels of clkinv_16 (fanouts 1, 2, 3 and 2), 13 or 14 gates on each last one. The trunk record now judges the gates' clock pins with the sinks at tt.
     - run 52 (388 ps with 40 gates a stage), run 54 (136 ps), the trunk record of the release run
   * - LG-3
     - The words stand about 0.45 ns behind pi's other flops, and balance stages pad only taps, so pi's spread alone nearly fills the 0.6 ns skew limit.
     - serious
     - pi's driver hangs behind a clkbuf_16, which holds pi's flops back towards the words and takes load off the regional gate's output. The ECO stage then pads the other taps into pi's range on extracted wires.
     - the trunk record of the release run (skew at ss)
   * - LG-4
     - Fixed flops of the word array would overlap the tap cells, which stand in every row at a fixed pitch.
     - minor
     - The array step places each flop past any fixed cell in its row, so a block row is up to three sites wider where it crosses taps.
     - the placement and floorplan checks of every run from run 51
   * - LG-5
     - Figures in section 10 (the gate's 150 ps load at tt, the word's pin load, the pi column of the budget, the array's data wire).
     - minor
     - Corrected in section 10.
     - document only
   * - LG-6
     - A write whose enable settles late or glitches: the gate's latch is closed while its clock is high, so a glitch then never reaches the word, and one while the clock is low reaches only the latch.
     - none
     - The enable path is timed against the gate's clock gating setup and hold at every corner.
     - sign-off timing of the release run
   * - LG-7
     - A reset of either side with more than 48 words held: the words keep their data, but the clear sets both pointers to zero and holds ready low, so no gate opens and no stale word is read.
     - none
     - None needed.
     - the FIFO bench (resets with 95 to 99 words held, the first word after each clear read first)
   * - LG-8
     - Scan shift with every gate open: a chain link from a flop on pi's ordinary tree to a word flop misses hold at ff by up to 0.13 ns before repair.
     - none
     - The flow repairs hold in shift mode as in func mode.
     - sign-off timing in shift mode at ff and the scan shift simulation of the release run
   * - LG-9
     - The four-state reset check: the gates' latches start unknown, take push = 0 in the first low phase of their clock, and only the storage stays unknown, on which no control output depends.
     - none
     - None needed.
     - the four-state check on the RTL and the routed netlist of the release run
   * - LG-10
     - Equivalence of the clock-gated RTL: the RTL instantiates the gate cell, and the layout adds only clock buffers and inverters below it.
     - none
     - None needed.
     - sign-off's equivalence check and the CI equivalence of the placed netlist
   * - LG-11
     - Hold at ff from the readout's flops into the words, whose clock passes the gate and the word's driver.
     - none
     - Hold is repaired at ff where it falls short.
     - sign-off timing at ff of the release run

8 Findings on release 2.2
=========================

Release 2.2 changes the reset rules of the output path and the FIFOs
(Interface specification, section 7.2; Design Specification, sections 3.5
and 5.4). A reviewer who had no part in the change read the specification
and the RTL of commit 8db9499, worked the cases below edge by edge, and
simulated them on copies of the RTL and of the port bench outside the
project. Findings RR-1 to RR-8 are that review's, and RR-9 to RR-13 are the
cases that it worked without finding a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The readout decides to keep or drop an image when the FIFO's write side closes, two to four core edges after rst_out_n falls. An image formed before the assertion whose header issues in that time (the assertion 21 to 53 ns after the image ahead was accepted) is dropped, and an image formed in that time can be kept.
     - moderate
     - None in the RTL: the core sees the reset only through the clear handshake's synchronizers. Interface section 7.2 now gives the window.
     - the review's simulation; not in CI
   * - RR-2
     - A padded header presented with out_ready low and then dropped by rst_out_n took the flag with it, since the flag was paid when the header was popped (0x00010002 where 0x80010002 was due).
     - serious
     - The flag is paid when the header is accepted (commit 2dd9365).
     - the port bench's padded_header check and its sed case
   * - RR-3
     - rst_out_n while rst_core_n is still low, or within its release, clears a flag that the zero words had already earned, because only both resets together clear it.
     - minor
     - None in the RTL. Interface section 5.2 leaves the flag free in that case.
     - the review's simulation; not in CI
   * - RR-4
     - The drain flag's margin was one sample: after rst_out_n the busy flag can be seen low one edge after the reset and the write side close three edges after it.
     - moderate
     - Four quiet samples are required (commit 2dd9365).
     - reasoning; the port bench's output_reset check
   * - RR-5
     - A long rst_out_n with an image kept holds the next integration's first frame, so processing and in_ready stall for the whole reset, where the block used to drop the image and go on.
     - minor
     - None. Interface section 7.2 now says so.
     - the review's simulation (200 us pulse); not in CI
   * - RR-6
     - A core reset while an image waits for its readout loses it with no header and no zeros.
     - minor
     - None. Interface section 7.2 lists such images as lost.
     - the review's simulation; not in CI
   * - RR-7
     - At power-up with rst_core_n and rst_out_n not low together, the padded flag stays unknown, which the RTL's four-state simulation hides as 0. The four-state reset check does not look at the flag.
     - minor
     - The power-up rule is given in Interface section 7.1 and the integration notes, section 4.
     - not checked by a test
   * - RR-8
     - The FIFO tear bench runs the write pointer and its copy on one clock, while the output FIFO's pointer runs on pi's gated clock and the copy on the core root. The copy's margin is one core cycle less the reset tree's skew to write_copy_en.
     - minor
     - None.
     - sign-off's recovery timing of the reset pins; not simulated with delays
   * - RR-9
     - Torn writes with the write side released before or after the read side closes: the copy is stopped at once and reaches its start value before the token passes.
     - none
     - None needed.
     - the FIFO tear bench and its sed cases
   * - RR-10
     - rst_out_n before the image ahead is accepted, pulses shorter than a clk_out cycle, and an image formed exactly as the clear ends: the waiting image is kept whole, and the boundary is one clean edge.
     - none
     - None needed.
     - the port bench's output_reset check and the review's simulation
   * - RR-11
     - Overlapping rst_core_n and rst_out_n in ten orders and lengths from 5 ns to 5 us: the next images come out whole, with no hang or stale word.
     - none
     - None needed.
     - the review's simulation; not in CI
   * - RR-12
     - Stalls of out_ready of any length, and the sequencer's check: the header waits, the first frame holds, and no start arrives while reads of the previous image remain.
     - none
     - None needed.
     - the port bench's end_stall check
   * - RR-13
     - The frame interval with out_ready high: an image leaves about 1,400 core cycles after it is formed and the next is formed at least 2,290 later, so the header never waits.
     - none
     - None needed.
     - the workload run of the locked testbench (1,158 cycles)

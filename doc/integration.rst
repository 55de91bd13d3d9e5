..
   ===========================================================================
   integration.rst  Pins, clocks, power and views for chip integration
   ===========================================================================

=====================================
sardinella-epic: Integration Notes
=====================================

1 Design
========

sardinella_epic is a flat hard block of 4,205.78 x 1,033.60 um with a core of
4,185.54 x 1,011.84 um. It holds seven SRAM macros in a row along its south
side and about 39,400 standard cells of sky130_fd_sc_hd, with 559 spare cells
among them, in the logic strip above them, and runs on one supply pair (vccd1, vssd1). Its signal pins are on
met2, on the north edge (input stream, core clock, test and scan) and on the
south edge (output stream). The supply pins are the met5 straps. The block is
placed in the band between the channelizer to the north and the transport
block to the south.

Release 2.0, the 85 MHz grade, is given in section 14, with its own run.
Measured figures elsewhere come from run 25 of runs/, ``make signoff`` from a clean
checkout of commit dbf55d1, whose routed layout and views are release 1.2,
unless they name run 13, the sign-off of release 1.0 (commit dbeb7aa). What
release 1.1 (section 11) and release 1.2 (section 12) changed for the chip is
given in their own sections. The figures that were not measured on those runs
are marked with their source. Positions are in um from the lower left corner of the block.

2 Pins
======

The signal pins are listed below by interface. Every signal pin is a met2
rectangle 0.14 um wide and 0.485 um deep (0.49 um for the scan pins) that
touches the block edge, at y = 1,033.60 um on the north edge and y = 0 on the
south edge. The x position is the centre of the pin. The abstract gives the
position of each bit.

The bits of in_data, out_data, scan_in and scan_out stand in index order along
their edges, bit 0 at the west end, from release 1.2 on. Releases 1.0 and 1.1
had the stream bits in no order. Each interface group keeps its edge and its
range, and its single pins follow their bus in name order.

============== ================ ===== ====== ===== ======================
Interface      Port             Dir   Edge   Layer x (um)
============== ================ ===== ====== ===== ======================
input stream   clk_in           in    north  met2  274.39
               in_data[63:0]    in    north  met2  275.31 (bit 0) to
                                                   333.27 (bit 63)
               in_ready         out   north  met2  334.19
               in_type[1:0]     in    north  met2  335.11 to 336.03
               in_valid         in    north  met2  336.95
               rst_in_n         in    north  met2  337.87
scan           scan_in[11:0]    in    north  met2  718.29 (chain 0) to
                                                   4,023.39 (chain 11)
               scan_out[11:0]   out   north  met2  721.97 (chain 0) to
                                                   4,027.53 (chain 11)
core and test  clk_core         in    north  met2  2,118.99
               rst_core_n       in    north  met2  2,119.91
               scan_clk         in    north  met2  2,120.83
               scan_en          in    north  met2  2,121.75
               test_mode        in    north  met2  2,122.67
output stream  clk_out          in    south  met2  3,442.87
               out_data[31:0]   out   south  met2  3,443.79 (bit 0) to
                                                   3,472.31 (bit 31)
               out_ready        in    south  met2  3,473.23
               out_valid        out   south  met2  3,474.15
               rst_out_n        in    south  met2  3,475.07
============== ================ ===== ====== ===== ======================

The scan pins are paired by chain in section 8, and the supply pins are given
in section 6. The function of each port is given in the Interface
specification, section 2.

3 Clocks
========

3.1 Clock entries
-----------------

The four clock entries are listed below. Every input of the block, the clock
pins included, was timed with sky130_fd_sc_hd__buf_4 as its driver, and a
weaker driver adds to the insertion delays of section 3.2. The three
functional clocks are asynchronous to each other, and scan_clk replaces all
three in test mode.

========= ========== ============ ===== ====================================================
Clock     Pin        Period (ns)  Mode  Path inside the block
========= ========== ============ ===== ====================================================
clk_core  north      13.333       func  test mux u_mux_core, met5 trunk in four arms of
                                        inverters, four regional gates and three
                                        ungated taps
clk_in    north      19.531       func  test mux u_mux_in in the input region
clk_out   south      16.000       func  buffer by the pin, test mux u_mux_out at the mouth
                                        of the gap between the image banks
scan_clk  north      50.000       shift straight to u_mux_core, and through one
                                        sky130_fd_sc_hd__clkbuf_8 each to u_mux_in and
                                        u_mux_out
========= ========== ============ ===== ====================================================

3.2 Insertion delay
-------------------

The block's insertion delay for each clock and corner is given below, in ns,
for the chip's clock balancing. Every latency figure of this document stands
in this table, so a later build replaces it as a whole. The figures are the
late arrival of the clock edge at the clock pins, counted from the edge at
the block's clock pin, from the trunk record of run 25 (Core Clock Trunk
Record, section 10): routed layout and SPEF of each corner, the func
constraints (the shift constraints for scan_clk) with clocks propagated,
sky130_fd_sc_hd__buf_4 on the clock pin and a 5% late derate (10% on the
SRAMs). The clk_core rows hold the 7,580 core flops and 14 SRAM clock pins,
and the scan_clk rows the 8,766 scan flops. The budget reference is the mean
of the early and late arrival over the clock's registers, from which the port
budgets of section 5 count, as the hand-off constraints of run 25 give it.

========= ============== ====== ======== ======== ====== =========
Clock     Corner         Sinks  Min      Max      Skew   Budget
                                                         reference
========= ============== ====== ======== ======== ====== =========
clk_core  ss_100C_1v60   7,594  3.107    3.326    0.220
clk_core  tt_025C_1v80   7,594  1.679    1.853    0.174
clk_core  ff_n40C_1v95   7,594  1.106    1.249    0.143
clk_in    ss_100C_1v60   1,094  1.427    1.458    0.032  1.375
clk_in    tt_025C_1v80   1,094  0.786    0.802    0.017  0.756
clk_in    ff_n40C_1v95   1,094  0.536    0.547    0.010  0.515
clk_out   ss_100C_1v60   92     1.633    1.642    0.009  1.560
clk_out   tt_025C_1v80   92     0.897    0.903    0.006  0.858
clk_out   ff_n40C_1v95   92     0.590    0.594    0.004  0.564
scan_clk  ss_100C_1v60   8,766  2.936    3.383    0.447  3.070
scan_clk  tt_025C_1v80   8,766  1.591    1.883    0.291  1.693
scan_clk  ff_n40C_1v95   8,766  1.055    1.268    0.213  1.136
========= ============== ====== ======== ======== ====== =========

The core tree meets the Design Specification's insertion delay (at most
3.5 ns) and skew (at most 0.6 ns) at every corner. clk_core has no port
budget, so it has no budget reference. In shift the flops of the input domain
are clocked about 0.3 ns before the core's at the slow corner.

4 Resets and test mode
======================

In functional operation test_mode and scan_en are held low. Each of the three
resets is active low, asserted asynchronously and released through a two-flop
synchronizer in its own domain, so the domain's clock must run for a release
to take effect. At power-up rst_core_n and rst_out_n must be low together for
at least three clk_out cycles with clk_out running, so that the padded flag
starts clear. Each reset can be asserted alone. Their effects at the ports
are summarized below, and given in full in the Interface specification,
section 7.

=========== ========== ============================================================
Reset       Domain     Effect
=========== ========== ============================================================
rst_core_n  clk_core   Frames in process, the image being formed and the
                       configuration registers are lost, and the image sequence
                       restarts at 0. in_ready falls at once at the assertion and
                       rises within 14 clk_in cycles plus 10 core cycles of the
                       release. An image cut short is completed with zero words.
rst_in_n    clk_in     An open frame is abandoned and the input buffer is cleared.
                       in_ready stays low until the clear is done, at most 16
                       clk_in cycles after the release. Configuration is kept.
rst_out_n   clk_out    out_valid falls at once. The rest of the image being sent
                       (the oldest whose readout has begun) is discarded, as are
                       images formed during the reset or before the buffer has
                       been cleared after the release. The first word after the
                       release is a header.
=========== ========== ============================================================

No reset clears the position table, so it must be written through the input
stream after power-up and before the first frame. After a core reset every
position scale is 0 and the integration length is 2.

test_mode is static. It is set before any clock runs and held for the whole
test, and no constraint times it. With test_mode high, scan_clk drives all
three clock roots and each reset comes straight from its pin, bypassing the
synchronizers, so the tester must hold the three resets inactive while the
chains shift. scan_en is the shift enable. While it is high every regional
clock gate is open, no SRAM is selected and each scan_out carries its chain.
While it is low every scan_out is low. The levels of these signals in each
mode are given below.

========== ============ ============== ================
Signal     Functional   Scan shift     Clock
========== ============ ============== ================
test_mode  0            1              static
scan_en    0            1              scan_clk
resets     as needed    1 (inactive)   asynchronous
========== ============ ============== ================

5 Port budgets
==============

Each stream port has an outside delay budget against its own interface clock,
and the scan ports against scan_clk, as listed below. A budget counts from the
mean arrival of that clock at the block's registers on it (the budget
reference of section 3.2), not from the clock pin. The outside logic may
therefore take the input budget from the launching edge, as it arrives at the
budget reference, to the block pin, and the output budget from the block pin
to the capturing edge counted the same way. The least outside delay is 0 ns on
every budgeted port.

=================================== ========= ======== ============ =============
Ports                               Clock     Period   Input (ns)   Output (ns)
=================================== ========= ======== ============ =============
in_valid, in_type, in_data          clk_in    19.531   8.8
in_ready                            clk_in    19.531                6.4
out_ready                           clk_out   16.000   8.8
out_valid, out_data                 clk_out   16.000                6.4
scan_in                             scan_clk  50.000   20.0
scan_out                            scan_clk  50.000                20.0
=================================== ========= ======== ============ =============

The layout constraints also give scan_en the 20 ns input budget against
scan_clk, while the hand-off constraints hold it at a constant in both modes.
The resets have no budget: each path from a reset pin is bounded at 13.0 ns
and has no hold check. Every input is driven by sky130_fd_sc_hd__buf_4, every
output drives 20 fF (0.020 pF), and every net is held to 1.5 ns of transition.

6 Power
=======

The block has one voltage domain with the supply nets vccd1 and vssd1. Its
grid is listed below, as found in the routed DEF of run 13. Release 1.2 builds
it with the same script and settings on the same floorplan. The two nets
alternate at half the pitch on met4 and on met5.

====== ========== =========== ========== ============= ============================
Layer  Direction  Width (um)  Pitch per  Straps per    Extent
                              net (um)   net
====== ========== =========== ========== ============= ============================
met1   east-west  0.48        rows                     rails along every cell row
met4   north-     1.60        27.14      154           cut at the macro halos,
       south                                           y = 10.64 to 1,022.96 at most
met5   east-west  1.60        27.20      37            x = 0 to 4,205.78, the whole
                                                       width of the block
====== ========== =========== ========== ============= ============================

The met5 straps are the supply pins, 37 of each net. Those of vccd1 lie at
y = 39.10 to 1,018.30 and those of vssd1 at y = 25.50 to 1,004.70, on their
centre lines. The met5 straps cross every SRAM and connect to the vertical
met4 bars of its supply ring. They run to the west and east edges of the
block, where the chip must bring vccd1 and vssd1 on met5 to the end of every
strap, because the block's own IR drop was analysed with its sources on
every strap 1 um inside each end (x = 1.00 and 4,204.78).

The static IR drop budget is 3% of the supply on each rail, from the chip's
supply to every cell of the block, and the chip and the block share it. The
block's own drop, from the strap ends to its cells, was 0.71% in run 25 at
98.9 mW, with 3 mW for each 256 x 32 SRAM and 4 mW for each 512 x 32
SRAM. The chip may therefore lose up to the remaining 2.29% between its
supply and the strap ends.

7 Routing over the block
========================

The chip may route nothing over the block on any layer. The abstract obstructs
nwell, pwell, li1 and met1 to met5 over the whole outline, and the block uses
every routing layer. Signals use met1 to met4, and met4 also carries straps.
met5 carries the power straps and the core clock trunk. The trunk's three
arms run east and west from x = 2,110 um along the trunk row, about y = 767
um, between the straps, each on a track of its own where they run side by
side. Their met5 wire spans x = 395.3 to 3,250.1 um in all. No other net has
wire on met5.

8 Scan chains
=============

The block has 12 chains, each within one clock domain, numbered from west to
east and taking the scan pins in the same order. Each scan_in pin feeds its
chain through a sky130_fd_sc_hd__buf_4. The last flop of each chain reaches its
scan_out pin through an AND gate with scan_en and a sky130_fd_sc_hd__buf_4, so
every scan_out stays low outside shift, as the RTL holds it. Within a chain
the falling-edge flops shift first. No chain ends on the first stage of a
synchronizer, whose output may be metastable at capture. The chains of run
13 are listed below, with the flop counts of its stitch report and the pin
positions of its DEF.

===== ========= ====== ============== ===============
Chain Domain    Flops  scan_in x (um) scan_out x (um)
===== ========= ====== ============== ===============
0     clk_in    547    718.29         721.97
1     clk_in    547    1,018.67       1,022.81
2     clk_core  843    1,319.05       1,323.19
3     clk_core  843    1,619.43       1,623.57
4     clk_core  843    1,920.27       1,923.95
5     clk_core  843    2,220.65       2,224.33
6     clk_core  843    2,521.03       2,525.17
7     clk_core  843    2,821.41       2,825.55
8     clk_core  843    3,121.79       3,125.93
9     clk_core  843    3,422.63       3,426.31
10    clk_out   92     3,723.01       3,727.15
11    clk_core  836    4,023.39       4,027.53
total           8,766
===== ========= ====== ============== ===============

The longest chain takes 843 shift cycles. The scan shift simulation of all 12
chains passed on the routed netlist of run 25, whose chains have the lengths
and pins above.

9 Keep-outs
===========

The keep-outs inside the block are listed below, with their boxes from the
routed DEF. The chip sees them only through the abstract, which obstructs the
whole outline, but they explain where the block's pins and straps can be
reached from.

===================== ============================== =========== =====================================
Area                  Box (um)                       Blockage    Purpose
===================== ============================== =========== =====================================
core margin           10.12 at the west and east     none        pins, and the approach to the ends
                                                                 of the met5 straps
                      edges, 10.88 at the north and
                      south edges
south channel         x 10.12 to 4,195.66,           soft        routes to the SRAMs' south pins and
                      y 10.88 to 79.06                           to the output stream pins, with
                                                                 buffers and ties only
west end channel      x 10.12 to 40.12,              placement   outer side pins of the position
                      y 79.06 to 485.80                          table SRAM
east end channel      x 4,165.22 to 4,195.66,        placement   outer side pins of image bank 1
                      y 79.06 to 499.60
gaps between SRAMs    six, 60 wide, y 81.06 to       soft        side pins of the neighbouring SRAMs,
                      497.60                                     with buffers only
SRAM halo             2.0 around each SRAM           no rows     keeps cells and the core grid clear
                                                                 of the macro edge
===================== ============================== =========== =====================================

10 Views
========

10.1 Views and corners
----------------------

``make views FLOW_DIR=build/NAME`` builds every missing stage from synthesis
on and then the views listed below into build/NAME/final, and prints the clock
report of each corner. ``make gds`` builds the GDS alone. Each corner's timing
view and parasitics are written in an OpenROAD session of their own, because a
session with several corners loaded gives the slow corner's delays in every
view.

============= =============================== =================== =========================================
View          File                            Corners             Content
============= =============================== =================== =========================================
layout        sardinella_epic.gds                                 routed block with the kit's cell and SRAM
                                                                  layouts, top pins on the pin and the
                                                                  drawing datatype
abstract      sardinella_epic.lef                                 outline, pins, supply pins on met5 and an
                                                                  obstruction of every layer
timing        sardinella_epic_CORNER.lib      ss_100C_1v60,       timing model of the func mode on that
                                              tt_025C_1v80,       corner's parasitics
                                              ff_n40C_1v95
parasitics    sardinella_epic_CORNER.spef     the same three      extracted with the kit's max, nom and min
                                                                  rules in that order
netlist       sardinella_epic.v                                   routed netlist without tap and fill cells
constraints   sardinella_epic_MODE_CORNER.sdc func and shift at   section 10.2
                                              each corner
============= =============================== =================== =========================================

``make views_check`` reads every view back in a fresh session of its own: the
LEF with the kit's technology, cell and SRAM LEFs, each Liberty view with the
block's pins checked against the LEF, the netlist linked to the kit's cell and
SRAM views, each constraint file on that netlist with no unmatched name and no
unconstrained endpoint, and the GDS with its top cell. A register clock pin on
a tie cell's net, as the spare flops' are, is not counted as unclocked. On the
views of run 25 every part passed (check of commit 9adaa1f; the check of the
release commit failed on the 86 spare flops' tied clock pins).

The netlist and parasitics need the kit's sky130_fd_sc_hd views and the
SRAMs' typical views. The copies that the flow reads stand in the views folder
of the build. The Liberty copies drop the SRAMs' 0.04 ns slew limit on address
and mask pins, which no cell meets, and the LEF copies give every SRAM input
an antenna gate area.

10.2 Constraints
----------------

The hand-off constraints cover two modes and are written once for each corner,
as sardinella_epic_MODE_CORNER.sdc, each for use with that corner's timing
view and parasitics. func holds test_mode, scan_en and the scan inputs at 0
and times clk_core, clk_in and clk_out, with the clock domain crossings and the
reset paths bounded at 13.0 ns and no hold check on them. shift holds test_mode
and scan_en at 1 and times scan_clk alone, with the stream ports and the reset
paths bounded at 13.0 ns. Both carry the driving cell, load and transition
limit of section 5 and the derates of section 3.2, and name no file, program or
path outside themselves. No file covers the capture cycle (test_mode high,
scan_en low).

Each port budget of section 5 counts from the mean arrival of its interface
clock at the block's registers, measured on the routed block with the
parasitics of that corner. The mean is taken midway between early and late
arrival over every register that the clock reaches on its rising edge, with
macros and clock gates left out. An input delay is the outside budget plus the
mean, and an output delay is the outside budget less the mean, with 0 ns as
the least outside delay. The clocks are propagated. Each file gives this
derivation, with the register count and the mean, above the delays of each
clock. The means are the budget references of section 3.2.

10.3 Limits
-----------

SRAM timing rests on the kit's typical-corner view, which every corner reads
with a 10% derate each way. Every figure through the SRAMs at the slow and
fast corners is therefore an estimate.

The timing views are written without the ports' driving cell, which would
otherwise count into every arc of the model, so the chip's own driver sets
the input transitions. They hold the func mode only, and timing in shift at
chip level needs the netlist, the parasitics and the shift constraints.

The abstract obstructs met5 over the whole outline but for the supply straps,
which reach the west and east edges as pins. No chip-level connection to the
straps has been tried.

11 Release 1.1
==============

Release 1.1 changes one rule of the input stream: a reserved beat (type 3) is
discarded without setting the error flag of the next image header (Interface
specification, section 3.6). It was made as an ECO on the routed database of
release 1.0. One sky130_fd_sc_hd__and2_1 was added in the parser's logic at
x = 548.78, y = 848.64 um, three nets were routed again, and no other cell
was moved, resized or removed. The views of both releases are built by
``make eco``, which applies the ECO to the release 1.0 build and writes the
release 1.1 views into build/eco/flow/final.

What release 1.1 changes for the chip is listed below, as found by comparing
its views with those of release 1.0 and by the sign-off command's frozen
check against the release 1.0 layout.

================== ==============================================================
View or property   Release 1.1 against release 1.0
================== ==============================================================
pins, pin order    unchanged (frozen check, 0 changes)
outline            unchanged (frozen check, 0 changes)
core clock tree    unchanged cells, places and sinks (frozen check, 0 changes)
abstract (LEF)     identical file
constraints (SDC)  identical files for both modes at every corner
timing (Liberty)   identical arcs, cell area 6.256 um2 larger
netlist            one cell added, three nets reconnected
GDS, parasitics    renewed, since the new cell and its three nets change them
================== ==============================================================

The chip's own views must therefore be renewed from release 1.1, and no pin,
floorplan or clock budget at chip level has to change.

12 Release 1.2
==============

Release 1.2 is a new base release, built and signed off from commit dbf55d1
(run 25). Its logic is that of release 1.1, now in the RTL. It puts the bus
pins in index order, adds 559 spare cells in 43 groups (Design Specification,
section 6.5), and rebuilds the core clock. What it changes for the chip is
listed below, as found by comparing its views with those of release 1.0 (run
13; release 1.1's views equal them but for the netlist and area).

================== ==============================================================
View or property   Release 1.2 against release 1.0
================== ==============================================================
pins, pin order    in_data, out_data and the single pins of both stream
                   groups and of the centre group moved along their edges
                   (section 2); scan pins unchanged; every pin on the same
                   edge, layer and interface group
abstract (LEF)     the positions of those pins, and the antenna areas of most
                   pins, which follow the wiring inside; outline, supply pins
                   and obstructions unchanged
outline            unchanged (4,205.78 x 1,033.60 um die)
supply pins        unchanged (met5 straps to the west and east edges)
port budgets       unchanged (section 5)
constraints (SDC)  the same clocks, modes, exceptions and budgets; the port
                   delays are numbers from the routed block's clock arrivals,
                   so they moved with the rebuilt clock (section 3.2)
timing (Liberty)   renewed: arcs follow the rebuilt clock and the new pins
netlist, GDS,      renewed: spares, rebuilt clock, new placement and routing
parasitics
core insertion     3.326 ns at ss, against 3.440 ns (section 3.2)
================== ==============================================================

The chip must renew every view from release 1.2, and the neighbours' bus
wiring can now run to the pins in index order without a crossing. The spare
cells need nothing from the chip.


13 Release 1.3
==============

Release 1.3 is a metal-only ECO on release 1.2's routed database. A reserved
beat inside an open frame now sets the error flag of the next image header
(Interface specification, section 3.6). The change takes a spare xor2 and a
spare nor2 of the parser's group spare_iw_03, which stand in the iw region,
and moves one pin. No cell is added, removed, resized or moved, and fill is
kept. What it changes for the chip is listed below, as found by comparing
release 1.3's views with release 1.2's, both from run 29.

================== ==============================================================
View or property   Release 1.3 against release 1.2
================== ==============================================================
pins, pin order    unchanged
abstract (LEF)     unchanged, byte for byte
outline            unchanged (4,205.78 x 1,033.60 um die)
supply pins        unchanged
port budgets       unchanged (section 5)
constraints (SDC)  unchanged, byte for byte, in both modes at every corner
timing (Liberty)   tt and ff unchanged; at ss one value of clk_core's minimum
                   pulse width moves from 1.42796 to 1.42797 ns
netlist, GDS,      renewed: two spares wired in, seven nets routed again
parasitics
core insertion     unchanged, 3.326 ns at ss (section 3.2)
masks              six change: mcon, met1, via, met2, via2 and met3; every
                   base layer, li1, via3, met4, via4 and met5 are unchanged
================== ==============================================================

The mask list is the layer-by-layer XOR of the two GDS files (make mask_diff),
given below. Every difference lies in a box from (503.8, 694.3) to (557.0,
895.5) um, beside the spare group and the parser's decoder.

================== ========= ============== ==============
Layer              GDS       Area 1.2 (um2) XOR area (um2)
================== ========= ============== ==============
mcon.drawing       67/44     90,578.120     0.636
met1.drawing       68/20     957,609.638    21.498
via.drawing        68/44     17,795.632     0.720
met2.drawing       69/20     459,942.628    85.699
via2.drawing       69/44     8,979.200      0.320
met3.drawing       70/20     369,586.980    23.311
================== ========= ============== ==============

The chip can therefore take release 1.3 by renewing the netlist, the GDS and
the parasitics, and the six metal masks above. The abstract, the constraints
and the port budgets stay those of release 1.2, and the ss Liberty's single
change lies far inside every margin.


14 Release 2.0, the 85 MHz grade
================================

Release 2.0 runs clk_core at 85 MHz (11.765 ns) with release 1.3's function,
so that the block carries seven 10 kHz channels. It is a new base release,
built and signed off from commit 96cbefe (run 47). The output FIFO holds 160
words against 48 (Design Specification, section 9.3), and the block has 15
scan chains against 12. What it changes for the chip is listed below, as
found by comparing its views with release 1.2's (rebuilt in run 33), which
release 1.3 kept but for its metal.

================== ==============================================================
View or property   Release 2.0 against release 1.2
================== ==============================================================
pins               137 of 137 pins unchanged in layer and shape, supply pins
                   included; scan_in[14:12] and scan_out[14:12] added on met2 at
                   the north edge, east of pair 11 (make lef_compare)
abstract (LEF)     outline and obstructions unchanged; the six new pins; the
                   antenna areas of most pins, which follow the wiring inside
outline            unchanged (4,205.78 x 1,033.60 um die)
clocks             clk_core 11.765 ns with 0.353 ns of setup uncertainty;
                   clk_in, clk_out and scan_clk unchanged
constraints (SDC)  every set_max_delay 11.5 ns, against 13.0 ns, in both modes;
                   a 0.75 ns maximum transition on every net; the port
                   budgets of section 5 unchanged, and the port delays
                   numbers from the routed block's clock arrivals
timing (Liberty)   renewed for the new period, the rebuilt trees and the new
                   scan pins
netlist, GDS,      renewed: new FIFO, chains, trees, placement and routing
parasitics
port behaviour     unchanged (Interface specification); the latency from the
                   last voltage beat of an integration to its image is the
                   same number of core cycles, so in time it shrinks by the
                   ratio of the periods, 0.882
spare cells        unchanged in number and region: 43 groups, 559 cells
power              127.7 mW at tt on the workload, against 98.9 mW; static drop
                   0.88% on vccd1 and 0.89% on vssd1, against 0.71%
core insertion     3.531 ns at ss, against 3.326 ns, over the specification's
                   3.5 ns (section 3.2 holds release 1.2's clock figures)
================== ==============================================================

The chains of run 47 are listed below with the flop counts of its stitch
report and the x of each chain's scan input pin. The chains are cut along the
band by location and take the pins in order from the west, so each chain's
number is its scan port's index. The longest chain takes 931 shift cycles.

===== ========= ====== ============== =====================
Chain Domain    Flops  scan_in x (um) Slice of the chain (x um)
===== ========= ====== ============== =====================
0     clk_in    547    718.29         15 to 286
1     clk_in    547    1,018.67       287 to 545
2     clk_core  931    1,319.05       99 to 918
3     clk_core  931    1,619.43       918 to 1,374
4     clk_core  931    1,920.27       1,374 to 1,727
5     clk_core  931    2,220.65       1,727 to 2,072
6     clk_core  931    2,521.03       2,072 to 2,432
7     clk_core  931    2,821.41       2,433 to 2,794
8     clk_core  931    3,121.79       2,794 to 3,027
9     clk_core  931    3,422.63       3,027 to 3,238
10    clk_out   100    3,723.01       3,297 to 3,368
11    clk_core  931    4,023.39       3,238 to 3,511
12    clk_core  931    4,061.11       3,511 to 3,710
13    clk_core  931    4,098.37       3,710 to 3,870
14    clk_core  931    4,136.09       3,870 to 4,090
total           12,366
===== ========= ====== ============== =====================

15 Release 2.1, local clock gates
=================================

Release 2.1 keeps release 2.0's function at 85 MHz and puts each of the
output FIFO's 160 words behind a clock gate of its own (Design
Specification, section 10). It is a new base release, built and signed off
from commit 87c7397 (run 57). What it changes for the chip is listed below,
as found by comparing its views with release 2.0's (run 47).

================== ==============================================================
View or property   Release 2.1 against release 2.0
================== ==============================================================
pins               143 of 143 pins unchanged in layer and shape, none added or
                   gone (make lef_compare against release 2.0's abstract)
abstract (LEF)     outline and obstructions unchanged; antenna areas of pins
                   follow the wiring inside
outline            unchanged (4,205.78 x 1,033.60 um die)
clocks             unchanged; the core insertion delay at ss is 3.696 ns,
                   against 3.531 ns, over the specification's 3.5 ns
constraints (SDC)  unchanged in form; the port delays follow the routed
                   block's clock arrivals
timing (Liberty)   renewed for the rebuilt trees and placement; the views carry
                   no power values, as before
netlist, GDS,      renewed: word gates, word array, trees, placement and routing
parasitics
port behaviour     unchanged (Interface specification)
spare cells        unchanged in number and region: 43 groups, 559 cells
power              110.7 mW at tt on the workload, against 127.7 mW; static drop
                   0.81% on the worst rail, against 0.89%
scan               15 chains of at most 931 flops, as release 2.0; every word
                   gate opens while scan_en is high
================== ==============================================================

The port registers' clock arrival at ss moves with the block's later trees,
which the Liberty views give, so a top that balances to release 2.0's views
must take release 2.1's.

16 Release 2.2, reset rules
===========================

Release 2.2 keeps release 2.1's outline, pins, trunk and speed grade and
changes what the resets do at the ports (Interface specification, sections
5.2, 6 and 7). It is a new base release, built and signed off from commit
bd24ec4 (run 68). What it changes for the chip is listed below, against
release 2.1 (run 57).

================== ==============================================================
View or property   Release 2.2 against release 2.1
================== ==============================================================
pins               143 of 143 pins unchanged in layer and shape, none added or
                   gone (make lef_compare against the abstract of release 2.1's
                   commit, rebuilt at THREADS=4)
outline            unchanged (4,205.78 x 1,033.60 um die)
clocks             unchanged; the core insertion delay at ss is 3.667 ns,
                   against 3.696 ns, over the specification's 3.5 ns
constraints (SDC)  unchanged in form; the port delays follow the routed
                   block's clock arrivals
timing (Liberty),  renewed for the new placement, which is routability-driven
netlist, GDS,      at a density of 0.56
parasitics
port behaviour     an output reset keeps every image formed before it but the
                   one being sent; the padded flag outlives an output reset and
                   starts clear only if rst_core_n and rst_out_n are low
                   together at power-up; in_ready falls at once at a core
                   reset and rises within 14 clk_in plus 10 core cycles of
                   its release
spare cells        unchanged in number and region: 43 groups, 559 cells
power              110.9 mW at tt on the workload, against 110.7 mW; static
                   drop 0.82% on the worst rail, against 0.81%
scan               15 chains, as release 2.1
================== ==============================================================

A host that resets the output port while images wait must expect them after
the release, where release 2.1 dropped them, and during a long output reset
with an image kept the block stops taking input, as during a stall of
out_ready.

17 Release 2.3, padded flag payment
===================================

Release 2.3 pays the padded flag when an output reset falls in the clk_out
cycle after the header that carries it was accepted (Interface
specification, section 5.2). It is a metal-only ECO on release 2.2's routed
database: the reset pin of u_output_port.header_accepted_q moves from the
output reset tree (net11109) to the high output of the tie cell beside it,
and those two nets are routed again within met1 to met3. No cell is added,
removed, resized or moved. ``make eco`` applies the patch of eco/ to the
release 2.2 build and writes the release 2.3 views into build/eco/flow/final.
What it changes for the chip is listed below, as found by the sign-off
command's frozen check against release 2.2's layout (run 72).

================== ==============================================================
View or property   Release 2.3 against release 2.2
================== ==============================================================
pins, abstract     unchanged (frozen ports, pins and pin order)
outline, clocks    unchanged (frozen outline and clock tree)
placement, cells   unchanged (frozen placement and base layers)
wires              two nets routed again; via3 and the layers above unchanged
timing (Liberty),  renewed; the register's recovery and removal checks are
netlist, GDS,      gone (51,394 timed endpoints against 51,396), and setup and
parasitics         hold slack and power equal release 2.2's (run 72)
port behaviour     an output reset right after a padded header's acceptance no
                   longer leaves the flag owed to the next header
spare cells        unchanged: no spare was used
scan               15 chains, as release 2.2
================== ==============================================================

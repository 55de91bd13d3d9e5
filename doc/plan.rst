..
   ===========================================================================
   plan.rst  Design specification, floorplan and clocking
   ===========================================================================

==========================================
sardinella-epic: Design Specification
==========================================

1 Design
========

sardinella_epic is the E-field imaging correlator of a 64-antenna array imager
chip, built in sky130 with the sky130_fd_sc_hd cells and the kit's
sky130_sram_macros, with a 75 MHz core clock. It lies in a band between the
chip's channelizer to the north and its transport block to the south, and spans
their length. For each frame (one channel, one time sample) it scatters 64
calibrated 4-bit complex antenna voltages onto a 32 x 32 aperture grid with a
2 x 2 bilinear kernel, transforms the grid with a 2D FFT in a row pass and a
column pass, and adds the squared magnitudes into a 1,024-pixel image. After a
programmed number of frames the image is read out on the output stream.

The block is implemented flat, as one level, with seven SRAM macros and about
38,000 standard cells. Its four clock regions are placement regions inside that
level. The ports, formats, arithmetic and reset behaviour are given in the
Interface specification. This document gives the internal organisation, the
budgets and the physical plan from which the implementation is built.

The units are listed below in data-flow order, which is also their west-to-east
order in the floorplan. The planned counts were estimates. The synthesized
counts come from the synthesis of commit 0387cc7 with FFT_PATHS = 2, the wrappers
of each unit's memories included (section 3.6).

======================== ======== ======================================================== ======= ===========
Unit                     Region   Function                                                 Planned Synthesized
======================== ======== ======================================================== ======= ===========
input stage              iw       asynchronous FIFO from clk_in, beat parser,              3,300   4,029
                                  configuration registers
position and weight      iw       table read, two 16 x 16 scale multipliers, cell index,   3,500   2,369
                                  fraction, four bilinear weights, weighted voltages
scatter                  sg       four bank lanes, each a read-modify-write loop with      3,000   3,207
                                  forwarding, grid bank port multiplexer
FFT                      fft      FFT_PATHS pipelined 32-point paths (radix-2 single-path  22,000  22,321
                                  delay feedback), pass address generation, readout hold
power accumulator        pi       one lane a path, squared magnitude, 32-bit saturating    4,000   2,585
                                  read-modify-write
image readout            pi       sweep in the column pass's write order into a 48-word    4,000   5,460
                                  asynchronous FIFO to clk_out, output port
frame sequencer          ungated  frame phases, regional enables, grid clear               500     119
clocks, resets, top      ungated  clock muxes, gates, reset synchronizers, glue            \-      422
total                                                                                      40,300  40,512
======================== ======== ======================================================== ======= ===========

2 Interfaces
============

The port list, beat and word formats, image order and header, and the outcome
of every reset are defined in the Interface specification. The block has three
functional clock domains (clk_core, clk_in, clk_out), asynchronous to each
other, and a scan clock (scan_clk) that replaces all three in test mode.

3 Units and pipeline
====================

3.1 Input stage
---------------

Beats cross from clk_in to the core through a 16-entry asynchronous FIFO of
66-bit words (type and payload). Sixteen entries hold a whole frame of nine
beats, so the parser can issue a frame's 64 antennas on consecutive cycles.
The parser applies configuration beats in stream order and holds the
configuration registers (eight 16-bit position scales and the integration
length). It issues one antenna a cycle, each with the scale of its frame's
channel read in the cycle of issue, so that a scale write is applied exactly
between two antennas of the stream. The integration length is captured at the
header of each integration's first frame and carried with each frame to the
sequencer.

3.2 Position and weight unit
----------------------------

For each antenna the unit reads the position word, forms px = x * s and
py = y * s in two-stage pipelined 16 x 16 multipliers, and derives the cell
(i, j), the fractions and the four weights of the Interface specification,
section 4.1. The weighted voltages are 12-bit signed values (-2,048 to 1,792).
The footprint (i, j), (i, j+1), (i+1, j), (i+1, j+1), taken modulo 32, holds
exactly one cell of each grid bank, so each antenna gives one update to each of
the four scatter lanes in the same cycle.

3.3 Scatter unit
----------------

Each lane serves one grid bank. It issues the read of its cell, registers the
bank's read data as it arrives, adds the weighted voltage and writes the sum
four cycles after issue (issue, read, add, write). A read can miss the three
updates still in flight in its lane, so each lane compares its read address
with all three and forwards the youngest match into the adder. Grid conflicts
therefore never stall the scatter unit, and the sums equal additions in antenna
order with saturation after each one.

3.4 FFT
-------

The FFT has FFT_PATHS single-path delay feedback pipelines of five radix-2
stages. A path advances only when a sample enters, real or a flush sample, so
its latency in samples is fixed. In the row pass, path p transforms the grid
rows r with r mod FFT_PATHS = p and writes output k of row i to grid cell
(i, k). With two paths the row pass reads banks of one row parity on each path,
and the write-back keeps that parity, so the paths never use the same bank port.
The column pass transforms the columns with the same split by column parity,
clears each grid cell after it has been read, and feeds the power accumulator.
A path's output k of a column appears at position r(k), the bit-reversed index,
so the pixel order of the Interface specification, section 5.1, is the order in
which the column pass writes the image.

The halving schedule of the Interface specification, section 4.2, keeps every
stage within 16 bits, so the paths have no saturation logic.

3.5 Power accumulator and readout
---------------------------------

One power lane serves each path. With two paths lane 0 writes even pixel columns
into image bank 0 and lane 1 odd columns into image bank 1, one pixel a cycle
each. The first frame of an integration writes P without reading the old sum,
so the image banks need no clearing. Later frames read, add with 32-bit
saturation and write back. All pixel addresses of a frame are distinct, so the
lanes need no forwarding.

Readout starts after the last power write of an integration's final frame. It
reads the pixels on the image banks' read ports in the column pass's write
order and writes the header and 1,024 words into the output FIFO. The header
waits until every word of the image before it has been accepted at the port,
which the FIFO's write side reports from its own empty view and the output
port's busy flag, seen quiet in four samples in a row. An output reset
therefore finds only the image being sent in the output path, and the readout
drops an image whose header it has issued and keeps one that still waits.
With out_ready high an image is sent about 1,400 core cycles after it is
formed, well within the next integration, so the wait costs no frame time. The next
integration's first frame writes without reading, so its column pass and the
readout never meet on a read port. That column pass holds before it emits a
pixel that the readout has not yet read. The hold is decided where a sample
enters the FFT paths, because each entering sample emits one output sample,
and everything after that point runs without stalls. The next frame's scatter
is never held, and its row pass starts only after the held column pass's last
power write.

3.6 Frame budget
----------------

The frame budget at two paths, in core cycles, is given in the table below.
The interval between frame starts is measured by the testbench's workload run,
which gave 1,153 cycles at commit 765ceef. The row and column passes each take
550 cycles from their start pulse to their last write, and the scatter of a
frame 74 cycles to its last grid write.

========================================================= ===========
Phase                                                     Cycles
========================================================= ===========
scatter, 64 antennas plus position and RMW pipeline       74
row pass reads, 1,024 samples over two paths              512
row pass drain, FFT latency and write-back                50
column pass reads and clears                              515
column drain and power accumulation                       0 (overlaps
                                                          the next scatter)
total                                                     1,151
hold in the first frame of an integration (section 3.7)   about 35
longest frame                                             about 1,186
specification                                             at most 1,200
========================================================= ===========

With one path the same phases take about 2,180 cycles. FFT_PATHS is the sizing
parameter: it is set to the value whose synthesized cell count lies nearest to
38,000. The first synthesis of the whole block gave 41,734 cells with two
paths. Synthesized alone, the FFT and the power accumulator shrink from 19,362
and 2,411 cells with two paths to 10,176 and 1,269 with one, which would put
the block near 30,200 cells, 7,800 below the target against 2,500 above it with
two. FFT_PATHS is therefore 2. The 85 MHz grade keeps it at 2 whatever its
cell count, since one path would double the frame.

3.7 Output FIFO depth
---------------------

One image is 1,025 words. At 62.5 MHz the output link takes one word every 1.2
core cycles, so a readout takes at least 1,230 core cycles and always outlasts
the frame that follows it. The readout starts near the start of the next
integration's first frame, whose column pass writes two pixels a cycle from
about 636 cycles later and would finish after 1,148 cycles. With a FIFO of D
words the readout has read every pixel after (1,024 - D) x 1.2 cycles, so the
column pass holds for about H = 81 - 1.2 D cycles, plus the latency from the
hold decision to the power write (about 10 cycles). The frame budget leaves 49
cycles, which needs D of at least 18. A 48-word FIFO gives H of about 23 cycles
plus that latency, and leaves margin for out_ready stalls of a few words.

3.8 Frame sequencer and integration
-----------------------------------

The sequencer runs the frame phases: grid clear after a core reset, scatter,
row pass, column pass, and readout. Scatter of a frame starts when the previous
column pass has read and cleared the grid. A frame abandoned after its scatter
began leaves contributions in the grid, so the sequencer lets the scatter lanes
drain and runs the 256-cycle grid clear before the next scatter. An integration
runs for the length captured at its first header. The error flag of the next
image header collects discarded beats and abandoned frames. From release 1.1 a
reserved beat between frames no longer counts, and from release 1.3 one inside
an open frame counts again (Interface specification, section 3.6).

4 Memories
==========

All seven macros are the kit's dual-port SRAMs at their full size. Port 1 (read
only) serves reads and port 0 (read-write) serves writes, so every
read-modify-write loop runs at one access a cycle. The organisation is given
below.

================== ================================== =============== ==================================
Role               Macro                              Size (um)       Organisation
================== ================================== =============== ==================================
grid banks 0 to 3  sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.50 bank 2 (row mod 2) + (column mod 2),
                                                                      address (row / 2) 16 + column / 2,
                                                                      16-bit real and imaginary parts
position table     sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.50 four sets of 64 antenna positions
image banks 0, 1   sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54 bank (column mod 2),
                                                                      address 16 row + column / 2,
                                                                      32-bit sums
================== ================================== =============== ==================================

Each macro sits behind a wrapper that ties the write mask high, holds both chip
selects inactive while scan_en is high, and captures the read data. Read data
follows the falling clock edge, which leaves about 6 ns at the slow corner
(about 5.2 ns at the 85 MHz grade), so
the capture register sits at the macro's read pins and a read returns its word
two cycles after the request. The macros have a typical-corner Liberty view
only, so slow and fast timing through them rests on that view with a 10%
derate, and every such figure is an estimate.

5 Clocks, modes and resets
==========================

5.1 Clocks and modes
--------------------

The clocks are listed below. Setup uncertainty is 3% of each period and hold
uncertainty is 50 ps.

========= ============ ============ ======================= ======
Clock     Source port  Period (ns)  Setup / hold unc. (ns)  Mode
========= ============ ============ ======================= ======
clk_core  clk_core     13.333       0.400 / 0.050           func
clk_in    clk_in       19.531       0.586 / 0.050           func
clk_out   clk_out      16.000       0.480 / 0.050           func
scan_clk  scan_clk     50.000       1.500 / 0.050           shift
========= ============ ============ ======================= ======

In func, test_mode and scan_en are 0 and the three functional clocks are
asynchronous to each other. Crossings are bounded with set_max_delay of at most
13.0 ns and a false hold path, never with clock groups. In shift, test_mode and
scan_en are 1, a clock mux at each of the three roots selects scan_clk, and
every clock gate is open. Port budgets count from the mean clock arrival at the
port registers: 8.8 ns of outside delay on stream inputs and 6.4 ns on stream
outputs, each against its own interface clock, and 20 ns of the 50 ns shift
period on the scan ports.

5.2 Core clock trunk and regional gates
---------------------------------------

The core clock enters at the clk_core pin in the centre of the north edge. The
test mux (u_mux_core, a sky130_fd_sc_hd__mux2_4 in the netlist, sized to mux2_8
in the layout) is placed under the pin and drives a met4 drop of about 255 um to
the trunk row, 270 um above the macro row. At the foot of the drop the mux
feeds the east arm and one clkinv_16, the stem, which feeds the other three
arms. The arms run on met5 between the power straps, each on a track of its own
where they run side by side. The trunk is tapped at one regional clock gate
(sky130_fd_sc_hd__sdlclkp_4 behind a wrapper, test enable on scan_en) per
region and at the ungated taps, as listed below.

========= ========= ========================= ========= ==============
Arm       Fed by    Taps                      Inverters Length (about)
========= ========= ========================= ========= ==============
west      stem      fft gate, sg gate         1         600 um
seq       stem      sequencer tap             3         1,000 um
far west  stem      input tap, iw gate        3         1,710 um
east      mux       output tap, pi gate       2         1,140 um
========= ========= ========================= ========= ==============

Each arm is a chain of clkinv_16 inverters, the first at the foot of the drop
and the others spaced evenly along the track, and every tap stands beyond the
last of them. The count with the stem is even, so that every tap sees the
clock's sense. A single inverter drives up to about 600 um of met5 with a slew
under 150 ps at the typical corner, so the long arms are split into segments of
330 to 570 um. The east arm is fed by the mux itself, to spare the pi region
the stem's delay, and the stem keeps the mux's load to the drop and two
inverters. The seq arm is split as well, because a single clkbuf_4 tap at the
end of 1,000 um of met5 broke the antenna rule. The regions are listed below.

====== =========== ======================================================== ====================================
Region Gate        Contents                                                 Enabled during
====== =========== ======================================================== ====================================
iw     u_gate_iw   input FIFO read side, parser, configuration registers,   beats waiting, FIFO clear, frame
                   position and weight unit, position table                 open, position pipeline busy
sg     u_gate_sg   scatter lanes, grid bank port multiplexer, grid banks    grid clear, scatter, row pass and
                                                                            its drain, column pass
fft    u_gate_fft  FFT paths and pass control                               row pass to the column pass's
                                                                            last pixel
pi     u_gate_pi   power accumulator, readout, output FIFO write side,      column pass to the last power
                   image banks                                              write, readout, FIFO clear
====== =========== ======================================================== ====================================

Each gate is placed on the track above the centroid of its region's sinks and
drives one clkinv_16 beside it, the region's driver, under which the flow builds
the region's tree of clkinv_16 inverters by recursive bisection of its sinks.
Every split cuts a part's sinks by count along its longer side, in the ratio of
the parts on either side of the cut (two and three for a split into five), and
each new inverter stands at the centroid of its part, so that every branch of a region
has the same depth and each level drives about four inverters over half the
span of the level above. The leaves are clkinv_8 inverters with about 18 flops
each, and every SRAM read clock pin (clk1) gets a leaf of its own beside it. The
driver inverts, so every region has an odd number of levels below it. The tree
builder, which gave these regions six or seven stages with two-stage buffers
among them, builds only the small trees of the ungated taps and of the clk_in
and clk_out roots.

====== ===== ======================= ======= ======================
Region Sinks Levels below the driver Leaves  Stages from the gate
====== ===== ======================= ======= ======================
iw     676   2, 4, 5                 40      5
sg     884   2, 4, 7                 56      5
fft    3,703 2, 4, 4, 4, 2           256     7
pi     2,236 4, 4, 8                 128     5
====== ===== ======================= ======= ======================

The SRAM write clock pins (clk0) lie at the foot of the macros, about 400 um
under the logic strip. Each is fed from its gate's output by a chain of three
buffers of its own: a clkbuf_8 beside the gate, a clkbuf_16 above the macro row
in the channel beside the macro, and a clkbuf_16 by the pin. The chain is
quicker than the region's tree and is brought up to it by balance stages. The
ungated taps (input, output and sequencer) are clkbuf_4 cells on the track.

The taps and SRAM chains that arrive earlier than the slowest are brought up to
it by clkbuf_4 stages ahead of them. The clock-tree stage chooses them at the
slow corner on the estimated tree, to 0.15 ns under the slowest tap, and the
ECO stage adds the rest on the routed wires (section 5.3). No balance stage may
make a tap's latest sink later than the latest sink of the block. They are
buffers like those of the trees, so their delay follows the corner as the
trees' does, and they are chosen again by the same scripts in every build.

A region's gate stays open until the last write of a phase into its memories
has been captured, and for one cycle after its unit's busy signal falls, so a
gated unit sees the edge that ends every pulse it sends or receives. The
sequencer, the reset synchronizers and the crossing synchronizers are not gated.
The sequencer's registers and the reset synchronizers are placed with the
ungated logic about 1 mm west of the trunk root, where the seq arm reaches
them, and the crossing synchronizers sit by their FIFOs on an ungated tap.

Each regional enable leaves a sequencer flop one cycle before the region's first
active edge and is timed as an ordinary setup path to the gate's latch. The
gates take their clock at the trunk 1.1 to 1.6 ns after the pin at the slow
corner, and the sequencer's flops about 3.3 ns after it, after balancing. The
iw and pi gates are 0.7 and 2.1 mm from the sequencer, so the pi enable path
has 13.33 - 2.0 (clock lead) - 0.4 (uncertainty) - 0.5 (clock to output) - 0.3
(latch setup) = about 10.1 ns for about 2.1 mm of buffered wire, which takes
about 1.5 ns at the slow corner. The routed layout leaves about 9 ns of setup
slack on every enable path.

5.3 Insertion delay and skew budget
-----------------------------------

Release 1.2 aims at a core insertion delay of at most 3.25 ns at the slow
corner to every flop and SRAM clock pin, a margin of 0.25 ns to the
specification's 3.5 ns, with a skew of at most 0.3 ns across all core sinks
and at most 150 ps of slew at the regional gates' own clock pins at the typical
corner. Release 1.0 reached 3.440 ns with 0.235 ns of skew, and its far gates
saw up to 0.24 ns of slew at the typical corner.

The budget for the core clock at the slow corner (ss_100C_1v60) is derived below
from the kit's Liberty at that corner, with the 5% late derate, for the span and
sink count of each region. Each stage's delay is looked up for the cell that
drives it, the slew that reaches it, the edge that it passes (an inverter's
output falls where the clock rises) and the load that it drives. The loads are
the input pins of the next stage and the wire. Clock wire on met3 and met4 is
taken at the platform's 0.215 fF/um and 20% more, the difference measured between
estimated and extracted tree nets in a routed trial. The trunk's met5 is taken
at 0.28 fF/um, because between two straps and over the met4 straps the
extracted arms came to 0.27 to 0.29 fF/um. Each level of a region's tree is
taken to span the Steiner length from its part's centre to the centres of the
parts below it. The root section runs from the clk_core pin through the test
mux, the drop and the stem, the trunk section along the arm's inverters to the
gate, the gate section through the gate, and the tree section from the gate's
output through the region's driver and levels to the leaves.

The budget and the figures measured on the routed layout of release 1.2 (run
25 of runs/) are given below, in ns at the slow corner, with the slew at each
gate's own clock pin at the typical corner in ps. The measured sections split the
path to each region's latest sink, balance stages included.

======= ====== ====== ====== ====== ====== ====== ====== ======== ========
Region  Sinks  Root   Trunk  Gate   Tree   Leaves Budget Measured Gate CLK
                                                                  slew tt
======= ====== ====== ====== ====== ====== ====== ====== ======== ========
iw      676    0.572  1.097  0.507  0.925  0.229  3.331  3.280    83
sg      884    0.572  0.535  0.550  1.382  0.268  3.307  3.301    109
fft     3,703  0.572  0.535  0.496  1.668  0.159  3.430  3.309    109
pi      2,236  0.572  0.636  0.522  1.359  0.269  3.359  3.308    100
======= ====== ====== ====== ====== ====== ====== ====== ======== ========

The budget is printed by ``make clock_budget`` (scripts/clock_budget.py), which
reads the Liberty and holds the spans and loads above. It runs up to 0.12 ns
above the routed layout, most in the widest trees, because the Steiner
lengths of its levels are longer than the routed tree's. The measured figures
come from the trunk record (doc/trunk_record.rst, section 10). The release's
3.25 ns is missed by 0.076 ns: the latest sinks are the sequencer tap's
(3.326 ns), which balance stages bring within their tolerance of the slowest
region, and those of fft and pi (3.309 and 3.308 ns), whose paths are set by
the root (0.59 ns from the pin through the mux and the drop), the arm (0.52 to
0.62 ns), the gate (0.50 to 0.53 ns) and five to seven stages of tree. The
routed trials that led here, and what each changed, are recorded in runs/,
runs 16 to 24. The margin to the specification's 3.5 ns is 0.174 ns, against
0.060 ns in release 1.0, and the skew is 0.220 ns.

Skew across all core sinks is held by balance stages in two steps. At the
clock-tree stage, on estimated wires, each tap and SRAM chain gets clkbuf_4
stages until the middle of its latency range is within 0.15 ns of the
slowest tap's. Routing then adds 0.1 to 0.3 ns at the slow corner, the most to
the widest trees, so the ECO stage measures the taps again on the slow corner's
extracted wires and adds the stages that bring each nearest to the slowest,
never past the latest sink of the block. The skew left is then up to half a
stage (about 0.13 ns) between taps and the spread within each region's tree,
which the equal depth of its branches keeps to the differences in their wire.
The paths from the pin to the sinks are 8 to 12 cells deep, so the skew also
moves with the corner. The clock-tree stage reports the latency, skew and clock
pin slew over all core sinks at every corner before routing, and the trunk
record measures them on the routed layout from extracted parasitics, with the
share of core flops behind regional gates (at least 90%).

5.4 Resets
----------

Each domain has its own reset port, asserted asynchronously and released
through a two-flop synchronizer in its own domain. While test_mode is high each
domain's reset comes straight from its port, so that a scan pattern shifted
through a synchronizer never resets the chains.

Both asynchronous FIFOs are emptied when either of their two domains is reset.
The side that leaves reset requests a clear, the other side clears its pointer
and acknowledges, and both sides stay closed until the handshake has completed.
The handshake passes a token between the sides, and only the holder may clear
its pointer. Its rules were proved in an explicit-state model for clocks less
than 2:1 apart, which holds for every pair of the block's clocks (at most
1.46:1, and 1.66:1 between clk_core and clk_in at the 85 MHz grade) and in
test mode, where both sides run on scan_clk. Every flop of the
handshake takes a known value from reset, so a four-state simulation finds no
unknown control output. The read side sees the write pointer through a copy
one edge behind, which the write side's reset stops until its clear. A write
that an asynchronous reset tears at an edge (push reaching the pointer and the
entry's flops on different sides of it) is therefore never read. The output
port's padded flag has no reset of its own. It follows registered levels, is
paid when a header carrying it is accepted, and is cleared otherwise only by
both resets together, so an output reset keeps a flag owed to the next
header. The register that holds the acceptance for one edge has no reset
either (in release 2.3 its reset pin is tied high), so an output reset right
after the acceptance still pays the flag.
The request and acknowledge cross through two-flop synchronizers on the
ungated clock of each side. A side on a gated clock (the input FIFO's read side
in iw, the output FIFO's write side in pi) reports its clear to the sequencer,
which opens that region's gate until the clear is done, so a reset of one
interface domain clears the FIFO even while the region is idle. A word already
presented on out_data is kept through a core or input reset and discarded by
an output reset.

6 Floorplan
===========

6.1 Area and outline
--------------------

The starting utilization counts standard cells and macros over the core area,
as the sign-off command does. The derivation is given below. The logic area is
corrected at the first synthesis.

=============================================== ================
Item                                            Value
=============================================== ================
macro area, five 256 x 32 and two 512 x 32      1,522,640 um2
logic area, 38,000 cells at about 12 um2        456,000 um2
core area at 46%                                4.30 mm2
macro row, 3,765 um of macros, six 60 um gaps   4,185 um
and two 30 um end channels
core                                            4,185 x 1,028 um
aspect ratio                                    4.07 : 1
south channel under the macro row               70 um
logic strip north of the macro row              about 540 um
=============================================== ================

6.2 Macro row
-------------

All seven macros stand in one row along the south side of the core, in
orientation R0, in data-flow order from west to east: position table, grid
banks 0 to 3, image banks 0 and 1. In R0 each macro's read data and clock face
north into the logic strip, where its read capture registers sit, and its write
data, mask and low address bits face the south channel. Each port's select and
high address pins lie on the side edges, so each gap carries the side pins of
its two neighbours and the south-edge nets that climb to the logic strip, about
55 nets. A 60 um gap holds about 130 met2 tracks and 65 met4 tracks less the
power straps, so it runs well below half its capacity. Each end macro keeps a
30 um routing channel with a placement blockage to the core edge, because its
outer side pins can only be reached from there. If the first synthesis gives so
little logic area that the gaps fall under 60 um, the aspect ratio moves up to
about 4.3:1 at the same utilization.

6.3 Regions and pins
--------------------

Regions are laid out along the band in data-flow order. iw lies over the
position table at the west end. The four scatter lanes lie in a band directly
over their grid banks. The FFT lies north of the scatter lanes, over grid banks
1 to 3, within about 1 mm of every grid bank. pi lies over the image banks at
the east end. The input interface pins and clk_in are on the north edge over
iw. clk_core, scan_clk, test_mode, scan_en and rst_core_n are at the centre of
the north edge, and the scan chain pins along the north edge near their chains.
The output interface pins and clk_out are on the south edge under pi, reached
through the south channel and the gap between the image banks.

The bits of each bus stand in index order along their edge, bit 0 at the west
end, so that a neighbour whose pins are in order joins the block without a
crossing. The order is given below. The scan pins alternate by chain
(scan_in[n], then scan_out[n]), so each bus is in order on its own.

========= ===== ============================================== =============
Bus       Edge  Range                                          Bit 0
========= ===== ============================================== =============
in_data   north over iw, west of the other input pins          west end
out_data  south under pi, east of the other output pins        west end
scan_in   north east of the input pins, clear of the centre    west end
scan_out  north beside scan_in of the same chain               west end
========= ===== ============================================== =============

The floorplan check fails a bus with two bits out of order or a bit on another
edge, on the placed and the routed layout.

6.4 Routing layers and power grid
---------------------------------

Signal routing uses met1 to met4. met5 carries the power straps and the clock
trunk only, on tracks left free between two straps. The grid has met1 rails,
met4 vertical straps and met5 horizontal straps, with met5 straps crossing each
macro's met4 ring. Static IR drop stays within 3% of the supply on each rail,
with 3 mW for each 256 x 32 macro and 4 mW for each 512 x 32 macro (3.4 and
4.6 mW at the 85 MHz grade).

6.5 Spare cells
---------------

Spare cells let a later change be made in metal only, with every base cell
kept where it is. They are placed with the logic, after global placement and
before the scan stitch and detailed placement, so the router and the checks
treat them like any other cell. A group of spares stands in each clock region
(iw, sg, fft, pi) and beside the input FIFO's clk_in side (in), the output port
(out) and the sequencer (seq), among the cells that a change there would touch.
Each area gets one group for every 1,000 of its cells and at least one. Its
cells are split into that many slices of equal count along the band, and each
group is placed at the median point of its slice.

Every group holds the cells listed below. The mix covers the gates that a small
fix most often needs: an inverted or extra term of a condition, a select, a
parity bit or a register stage.

=================================== ===== ======================================
Cell                                Count Use
=================================== ===== ======================================
sky130_fd_sc_hd__nand2_2            2     AND and NAND terms
sky130_fd_sc_hd__nor2_2             2     OR and NOR terms
sky130_fd_sc_hd__inv_2              2     inversion, polarity
sky130_fd_sc_hd__a21oi_2            1     AND-OR term
sky130_fd_sc_hd__o21ai_2            1     OR-AND term
sky130_fd_sc_hd__xor2_2             1     parity, compare
sky130_fd_sc_hd__mux2_2             1     select
sky130_fd_sc_hd__dfrtp_2            2     register with asynchronous reset
sky130_fd_sc_hd__conb_1             1     tie cell of the group
=================================== ===== ======================================

Every input of a group, the flops' D, CLK and RESET_B included, is tied low by
the group's own conb_1, and every output is left open. The spare flops are
therefore held in reset with a constant clock. They are on no scan chain and
on no clock net. Spares are marked dont_touch, so repair and the tree builder
leave them and their tie nets alone. Each cell is named
spare_REGION_GROUP_KINDn (spare_fft_07_nand2_1, for example) and each tie cell
spare_REGION_GROUP_tie, so an ECO finds the spares of an area by name. The
layout reports give the cell count as logic and spares apart.

A change takes a spare gate by moving its inputs from the tie net to the nets
of the change and by connecting its output. To use a spare flop, a change
connects its CLK pin to the nearest leaf net of the tree that clocks the logic
it joins, and its RESET_B to that domain's synchronized reset: a leaf of the
region's tree and the core reset for iw, sg, fft and pi, a leaf of the
ungated core tree for seq, and a leaf of the clk_in or clk_out tree with that
domain's reset for in and out, so that no crossing is made. Its D goes to the
change's logic. A new register belongs to the area whose region members
(FP_REGION_*, by instance name and, where given, clock) it matches, or else to
seq, and only the spare flops of that area's groups are in its reach. A change
that needs more registers than those stops, as does one whose registers span
two areas. A leaf inverter (clkinv_8) drives about 17 clock pins and 60 fF
at the slow corner, so one more pin (about 2 fF) and 20 um of wire (about 5 fF)
add about 7 fF and slow that leaf by about 8 ps. The tree's insertion delay and
skew move by no more than that, which the margins of section 5.3 absorb. The
new register is on no scan chain, so it is not tested by scan, and a change
that adds one must say so. Such a change adds a sink to the clock tree, so its
sign-off configuration lists the flop under the frozen check's exceptions. Any
change is signed off again, and the trunk record then counts the new sink.

The patch stage finds the leaf by tracing the clock of a register of the
logic that the new one joins, through the tree's inverters, back to its gate,
and takes the net of that tree which drives flop clock pins nearest the
chosen spare. RESET_B takes the reset net of the nearest register on the
same reset tree. The leaf is routed again with the change's nets, and no
other clock net is touched. On release 1.2's layout a new register of the
parser took spare_iw_03_dfrtp_0 on the leaf u_gate_iw_tree_1_2_2 (17 sinks,
5.9 um away). Its clock pin slew was 117 ps and the leaf's other sinks
arrived 4.2 ps later at the slow corner, within the estimate above, and the
insertion delay (3.326 ns) and skew (0.220 ns) stayed as they were (runs/,
runs 30 and 32).

7 Test
======

Every flop of the design is replaced by its scan twin after the floorplan (the
spare flops of section 6.5, added later, are not), and the flops are
stitched by location after global placement into 12 chains of at most 1,000
flops each. A chain never crosses a clock domain or ends on the first stage of
a synchronizer. The estimated 8,000 flops need at least eight chains, and 12
keep the domains and regions apart. The scan shift simulation flushes every
chain of the routed netlist and puts zeros through every synchronizer stage.

8 RTL freeze
============

The RTL was frozen at commit 7824b27 for release 1.0, after the last change that
the sign-off runs called for (a known reset state for the FIFO clear handshake).
Release 1.1 changed the parser's rule for reserved beats as an ECO, with the RTL
and testbench changes applied as patches to a copy. Release 1.2 folds that
change into the RTL, the model and the testbench, so the RTL is frozen again at
commit 33beadb, whose only RTL change after 7824b27 is that of release 1.1. Release
1.1's patches and its ECO's sign-off configuration are removed in the same
commit, so eco/ holds no patch and make builds no ECO, while its scripts stay
for the next change. From then on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit, and CI runs the coverage
check as well.

Release 2.1 changes the RTL after the freeze in the output FIFO alone
(commits 5f2cb09 and 3b42096), for two figures of release 2.0's sign-off run
(run 47): the FIFO's storage took 11.7 mW of the block's 127.7 mW at tt on the
workload, and its 5,120 flops made pi's tree five levels deep, with a core
insertion delay of 3.531 ns at ss against 3.5 ns (section 10.1).

Release 2.3 changes the RTL after the freeze in the output port alone: the
register that holds a header's acceptance for the padded flag loses its
reset (section 5.4), for a failing case at the ports. The change stands as
eco/padded_payment.patch on rtl/, which holds release 2.2's RTL, so make
builds release 2.2 and then the ECO, and the port bench runs on the patched
copy.

9 Speed grade at 85 MHz
=======================

9.1 Targets
-----------

Release 2.0 is the block with clk_core at 85 MHz (11.765 ns, 0.353 ns of setup
uncertainty), so that it carries seven 10 kHz channels: 70,000 frames a second
at 1,200 cycles a frame need 84.0 MHz. Its function is that of release 1.3.
clk_in, clk_out, scan_clk, the port budgets, the corners and every other
target of sections 5 and 6 stay as they are, and the block keeps release 1.2's
outline (core height 1,011.84 um), macro row, trunk route, stream, clock, reset
and test pins and its 43 spare groups (559 cells) by region. The grade's repairs
and FIFO would give pi and fft more groups by the rule of section 6.5, but
the spares stay as released, so that the chip's record of them holds. The
outline was sized at 46% utilization from release 1.2's netlist, and the
grade's netlist starts at 49.2% in it, since the die may not grow past
4,400,000 um2 (46% would need a core of about 4.53 mm2). Every
set_max_delay of the func, shift and flow constraints is 11.5 ns, and every
net is held to a 0.75 ns transition in every mode.

9.2 Budget
----------

A full-cycle path loses 1.568 ns of period and gains 0.047 ns of uncertainty
at 85 MHz, so one with slack S at 75 MHz has about S - 1.52 ns. The endpoint
families of clk_core under +1.6 ns at ss in release 1.2 are listed below, from
release 1.2's layout rebuilt with sign-off's slow-corner parasitics (run 33,
whose sign-off slack equals run 25's). A family is the set of endpoints with
the same launching and capturing unit; the stages are the cells on the
deepest endpoint's worst path. Every family is a full-cycle path.

=========================================== ============ ===== ===== ======= ========
Family (launch to capture)                  Region       Ends  Cells Slack   At 85 MHz
=========================================== ============ ===== ===== ======= ========
FFT last stage to power lane                fft to pi    18    21    +0.424  -1.10
grid bank ports to FFT stage                sg to fft    15    26    +0.531  -0.99
grid bank 3 read data to FFT stage          row to fft   14    25    +0.539  -0.98
FFT stage to eighth-turn multiplier         fft          24    27    +0.639  -0.88
FFT stage to FFT stage                      fft          75    24    +0.669  -0.85
FFT stage to general multiplier             fft          16    20    +0.721  -0.80
inside the general multiplier               fft          172   33    +0.723  -0.80
position unit                               iw           20    20    +0.772  -0.75
FFT path control to FFT stage               fft          14    23    +0.888  -0.63
inside the eighth-turn multiplier           fft          8     34    +1.058  -0.46
table to position multiplier                row to iw    5     24    +1.165  -0.36
power lane                                  pi           5     32    +1.209  -0.31
scatter lane                                sg           23    24    +1.240  -0.28
image bank 1 read data to power lane        row to pi    1     29    +1.311  -0.21
grid bank 3 read data to scatter lane       row to sg    3     24    +1.511  -0.01
=========================================== ============ ===== ===== ======= ========

At 75 MHz none of these paths was worked on by the repairs, since all met the
period with margin. A trial of release 1.3's RTL with the grade's constraints
through placement, global and detailed routing (run 34) showed that the
repairs close every family at 85 MHz. Its sign-off timing at ss gave +0.447 ns
of setup slack and +0.084 ns of hold slack at ff. The worst families of that
trial are listed below. Slack through an SRAM rests on the macro's typical
view with a 10% derate and is an estimate.

=========================================== ============ ===== ===== =======
Family (launch to capture)                  Region       Ends  Cells Slack
=========================================== ============ ===== ===== =======
image bank 1 read data to power lane        row to pi    7     26    +0.447
FFT stage to FFT stage                      fft          92    27    +0.755
inside the general multiplier               fft          210   37    +0.928
inside the eighth-turn multiplier           fft          20    32    +0.955
power lane                                  pi           8     31    +0.971
FFT last stage to power lane                fft to pi    24    23    +1.180
=========================================== ============ ===== ===== =======

The planned pipeline changes are therefore left out: the FFT's output
registers keep their size, the power accumulator's input gets no register
stage, and neither the FFT, its route through the grid bank ports nor the
scatter's issue gets a stage. The frame's latencies, the sequencer's regional
enables and the pass control stay as in sections 3 and 5.2. The trial failed
only the 0.75 ns slew limit, on 35 pins. Two layout changes mend it: the
antenna repairs add diodes alone, since the load gates that they used to add
put up to 40 fF on weak drivers, and a scan clock root more than 1,000 um from
the scan_clk pin gets a repeater half way.

9.3 Output buffering
--------------------

At 85 MHz the output link takes 85 / 62.5 = 1.36 core cycles a word, against
1.2 at 75 MHz, so a readout of 1,025 words takes at least 1,394 cycles. The
next integration's first frame reaches the grid cell that gives pixel 953, the
last that a grid read gives, about 1,112 cycles after the readout starts, and
with a FIFO of D words the readout has read that pixel once (954 - D) x 1.36
cycles have passed. Its hold at that cell therefore ends at D = 137. The hold
is also tested as each flush sample enters, and the readout passes pixel
1,023 only after (1,024 - D) x 1.36 cycles, against about 1,148 at which the
drain reaches it, so the last hold ends only at D = 180. The 48-word FIFO
holds the frame within 1,200 cycles up to about 76.7 MHz. The workload's
longest frame at 85 MHz is given below for several depths (run 35).

================ ========================
FIFO depth       Longest frame (cycles)
================ ========================
48               1,284
128              1,176
144              1,168
160              1,158
192              1,143
================ ========================

Three ways were weighed. A deeper FIFO of scan flops keeps the block's test as
it is and costs three more chains, and so three more scan pin pairs. The same
storage off the chains saves about 6 um2 a bit and the new pins, but its
5,120 bits and their read multiplexer, about a quarter of the block's cells,
would be left to a functional test, for which the stream can't set the data.
A readout scheme without a buffer is not possible, since the last frame's
column pass reads and writes each image bank in nearly every cycle, and the
next first frame writes two pixels a cycle while the link drains 0.74.

The output FIFO is therefore 160 words deep, all on the scan chains. Its
longest frame of 1,158 cycles leaves 42 cycles to the limit, so out_ready may
stall for about 31 words (0.49 us) in the first frame of an integration before
the frame passes 1,200 cycles. The drain's hold still costs about 15 cycles at
160 words (1,158 against 1,143 at 192), which the budget carries. The frame of
192 words lies below the 1,153 cycles of section 3.6, which were measured with
the 48-word FIFO's hold of the first frame at 75 MHz. The synthesized netlist grows by 10,140 cells, 3,600
registers and 128,900 um2 (23% of its logic area), nearly all in the FIFO and
the output port's read multiplexer.

9.4 Scan chains
---------------

The block has 15 chains of at most 1,000 flops: two on clk_in, one on clk_out
and twelve on clk_core. Pairs 0 to 11 stay where release 1.2 has them, and the
three new pairs stand evenly between pair 11 and the east end of the core, so
that both buses keep their index order from bit 0 at the west end (section
6.3). The chains are cut along the band by location and take the pairs in
order from the west, so a chain's pins can lie up to about 650 um east of the
middle of its slice (chain 11 in run 47). The Integration notes list each chain with its port, domain and
length.

9.5 Scatter loop and readout
----------------------------

The scatter loop is unchanged: a grid read is registered as it arrives, added
and forwarded to the next antenna one cycle later, and an update takes four
cycles from issue to bank write. No register stands on its read or write route
through the grid bank ports. The readout starts, as before, after the last
power write of an integration's last frame, and its FIFO writes fall in the
readout phase, while the pi gate is open.

9.6 Clock trees
---------------

The trunk, its taps and its route stay as released, and the regional trees
are built again for the new sinks. pi holds 5,824 sinks against 2,236, so its
tree has five levels below the driver (fanouts 2, 4, 4, 4 and 3) where
release 1.2's had three, and every other region is balanced to it. By the
slow corner's Liberty a level of clkinv_16 that drives four inverters and up
to 800 um of wire takes 0.23 to 0.34 ns, and neither wider levels, fuller
leaves, a buffer as the region's driver nor clkinv_16 leaves made pi earlier
(runs 40 to 43), and neither did feed chains for the SRAMs' read clocks (run 48). Two changes helped: each split of the tree cuts across the
axis that leaves the smaller spans, so that no part takes sinks from both
sides of the out pocket, and no balance stage may make a region later than
the latest sink. The core insertion delay at ss is then 3.531 ns against
the limit of 3.5 ns (runs 46 and 47), with a skew of 0.370 ns and 99.1% of the core
registers gated. The insertion delay limit is missed by 0.031 ns.

9.7 Cell count
--------------

The grade's synthesis counts 51,186 cells and 12,366 registers, against
41,046 and 8,766 with the 48-word FIFO and 38,000 in the estimate of section 1.
The output FIFO and port take 14,388 of them, against 4,592 with 48 words.


10 Release 2.1: local clock gates
=================================

10.1 Words and gates
--------------------

Release 2.1 keeps release 2.0's function, outline, macro row, trunk, taps,
pins and spares, and adds the third level of the clock plan below the
regional gates: a conditional local clock for each word of the output FIFO
("Clocking Design and Analysis for a 600-MHz Alpha Microprocessor", section
IV). In release 2.0 the FIFO's 5,120 storage flops take a clock edge in every
cycle in which the pi gate is open and hold their word through a data
multiplexer, so that they take 11.7 mW of the block's 127.7 mW, and they make
pi's tree five levels deep (section 9.6).

Each of the 160 words has its own gate, a sky130_fd_sc_hd__sdlclkp_4 behind
the regional gates' wrapper, with its test enable on scan_en. The gate's
enable is the FIFO's push qualified by the write pointer's decode of the
word, so the gate opens only in the cycle that writes its word, and scan
shift opens every gate, as it does the regional gates. The storage flops take
wr_data directly and have no hold multiplexer. The write data and the word
decode fan out to the words, and the read multiplexer stays in pi (section
9.3). Every other unit, the FIFO's depth, its Gray pointers and clear
handshake, and the scatter loop are unchanged.

A gate cannot drive its word itself. At the typical corner the gate's output
reaches the 150 ps clock pin slew limit at 47 fF, and a word's 32 flops bring
57 fF before any wire. Each gate therefore drives a clkbuf_16, which the
clock-tree stage places beside it and which drives the word's flops. A gate
for every 8 flops would meet the slew without a driver, but would take 640
gates, whose clock pins would load pi's branch four times as much. The cells
of the local clock level are listed below.

=========================== =========================== ===== ===========================================
Cell                        Master                      Count Placed
=========================== =========================== ===== ===========================================
word gate                   sky130_fd_sc_hd__sdlclkp_4  160   in the middle row of its word's block
word driver                 sky130_fd_sc_hd__clkbuf_16  160   beside its gate
branch inverter             sky130_fd_sc_hd__clkinv_16  21    at the middle of its part of the gates
flop branch buffer          sky130_fd_sc_hd__clkbuf_16  1     below pi's driver
=========================== =========================== ===== ===========================================

10.2 Word array
---------------

The placer spreads each word along the data bits, because each storage flop
shares the write data bit and the read multiplexer of its bit, and only one
clock net with the rest of its word. In the first placement of the gated RTL
a word's flops spanned about 400 x 180 um (run 49), and its clock then needed
a tree of its own, a gate with four drivers and about 1,000 um of wire, which
put the words 1.3 ns behind pi's other flops (run 50). The words are
therefore placed as an array of blocks. Each block holds a word's 32 flops
in bit order, four to a row on eight rows, around a middle row with the gate
and room for its driver. The blocks stand 16 to an array row in ten rows,
10 um and one row apart, on the first rows above the out pocket and centred
on the x of pi's trunk tap, so the array covers about 808 x 272 um. A flop
is placed past any fixed cell in its row, the taps among them. The global
placement stage places the design once, gives each word the slot nearest the
place that it was given (by rows of placed y, then by x), fixes the blocks
and places the rest again around them. The blocks are released after that
stage, so later legalization can move a flop by a site or two.

The blocks lengthen the data path: each bit of the write data and each bit's
read multiplexer now spans the array, where the placer had kept each bit
within its own slice. That wire switches with every write and read, while the
word clocks switch only when their word is written. Measured at sign-off, the
placement with blocks took 109.8 mW and the one without 110.1 mW (runs 52
and 50), so the longer data wire costs less than the word clocks' own trees.

10.3 Enable timing
------------------

The enable of word i is push and the decode of write_index = i. push comes
from the readout's valid (clk_pi) and the FIFO's ready, whose flops run on
clk_pi (the write pointer) and on the ungated core clock (the clear handshake
and the synchronized read pointer, on the output tap). The path is an
eight-bit compare and an AND behind the buffers that spread push and the
pointer to 160 gates, and it ends at the gate's GATE pin, where the
Liberty's clock gating setup and hold apply against the gate's own clock.
On estimated wires at ss the gates see the clock at 2.56 ns, about 0.7 ns
before their words (the gate and the word's driver), and 0.3 to 0.8 ns
before the flops that launch the enable (the output tap from 2.88 ns, pi's
flops from 3.07 ns). The path therefore has the period less that lead, the
gate's setup and the setup uncertainty. At ff the launching clock is the
later one, so the gate's hold is met by the clock lead alone. Sign-off's
timing of run 57 gives the 160 gates' enables +2.466 ns of setup slack at ss
(from the write pointer's lap bit through the full compare and the decode)
and +0.670 ns of hold slack at ff, in both modes.

The storage flops capture wr_data from the readout's flops on pi's tree,
whose clock (3.07 to 3.37 ns) brackets the words' (up to 3.28 ns), so the
write data's hold margin rests on its own fan-out buffers, and hold repair
mends what falls short at ff in both modes.

10.4 pi's tree
--------------

pi's tree is built over the 160 gates and the region's other 702 sinks,
where release 2.0's had 5,822. The 702 sinks take the usual inverter tree
below pi's driver, with leaves of about 7 flops (fanouts 4, 4 and 7),
because they lie spread over the region and leaves of 18 saw 201 ps of slew
at tt once routed (run 54). The gates hang on the regional gate's output
through four levels of clkinv_16 (fanouts 1, 2, 3 and 2), 13 or 14 gates on
each last inverter, which keeps the gates' own clock pins under 150 ps at
tt. The first of them stands beside pi's driver, so the regional gate,
whose sdlclkp_4 adds 3.3 ps at ss for each fF that it drives, sees a short
wire. pi's driver hangs behind a clkbuf_16, which holds the flops back
towards the words and gives the regional gate a 7 fF input to drive in
place of the driver's 38 fF.

The sections of the path to the latest word and to pi's latest flop at ss
on estimated wires, with the 5% late derate, are given below from the
clock-tree stage of the release layout, beside release 2.0's latest pi flop
(run 47's clock-tree stage). The budget of ``make clock_budget``, from the
kit's Liberty at ss, gives 3.769 ns for the words' path.

============================================== ============== ============== ==============
Section                                        2.0 pi flop    2.1 word       2.1 pi flop
============================================== ============== ============== ==============
clk_core pin to the pi gate's clock pin        1.067          1.067          1.067
pi gate                                        0.511          0.557          0.557
buffer ahead of pi's driver                    \-             \-             0.378
pi's driver and tree, or the gates' branch     1.709          0.932          1.363
local gate                                     \-             0.382          \-
word driver                                    \-             0.339          \-
latest sink                                    3.287          3.277          3.365
============================================== ============== ============== ==============

The words' path has as many stages after the regional gate as release 2.0's
flops, but two of them are the gate and the clkbuf_16, where the flops had a
level and a leaf of inverters, each about 0.25 ns. The branch cannot be made
shorter: 160 gate clock pins (0.68 pF) and about 1.2 pF of wire over the
array need at least ten last-level inverters for the gates' slew limit, and a
single stage ahead of them would carry over 0.6 pF.

The trials are listed below, in ns at ss on estimated wires with the derate
(clock-tree stage), and routed where a run went that far (trunk record on the
flow's parasitics, with the gates' clock pin slew at tt). Run 51 placed the
array 20 um and two rows apart and centred on the out pocket, run 52 as
described in section 10.2, and runs 53, 54 and 57 are the same placement as
run 52.

================================================================= ========= ======== ======= ==========
Gates' branch                                                     Placement Estimate Routed  Gate pins
                                                                                              tt ps
================================================================= ========= ======== ======= ==========
gates as sinks of pi's tree                                       run 49    4.26     \-      \-
an inverter on pi's driver for each 40 gates                      run 51    3.45     \-      \-
the same                                                          run 52    3.45     4.12    388
an inverter at the regional gate, then one for each 40 gates      run 51    3.46     \-      \-
a clkbuf_16 at the regional gate for each 40 gates                run 52    3.42     \-      \-
an inverter at the regional gate, then one for each 14 gates      run 53    3.66     \-      \-
four levels of clkinv_16, 13 or 14 gates on each last one         run 54    3.50     4.13    136
the same, first level beside pi's driver, pi's driver behind a    run 57    3.37     3.70    127
clkbuf_16 and pi's leaves of 7 flops (the release layout)
================================================================= ========= ======== ======= ==========

The branches with 40 gates on a stage reach their gates with 0.3 to 0.6 ns
of slew at ss. Those with 14 gates on a last stage meet 150 ps at the gates
at tt, but one stage ahead of twelve inverters carries 0.7 pF and made the
words later.

Balance in the other regions aims at the new latest sink: at the clock-tree
stage every other tap is padded until the middle of its latency range is
within 0.15 ns of pi's, and the ECO stage pads again on extracted wires,
never past pi's latest sink.

10.5 Antenna diodes
-------------------

Release 2.0's layout held 12,307 antenna diodes, nearly all put in before
routing by a repair at global routing with a 75% ratio margin. Routed without
that repair (run 55), with only the router's own repair during detailed
routing (110 diodes, 40 unloaded gates and jumpers on 31 nets), the layout
had no net that sign-off's antenna check flags, where the margin had given
the same placement 13,651 diodes. The flow's repair before and during
routing is therefore left out, and the antenna stage after routing, which
checks each round's layout as sign-off does, mends whatever remains.

10.6 Floorplan
--------------

The fft region spans grid banks 1 to 3, and the strip above grid bank 0,
north of sg's band, holds almost no cells. A trial with fft over banks 0 to
3 (run 56) made the FFT's tree 0.12 ns later at ss on estimated wires, since
it spans 540 um more, and left clk_core's worst setup slack at global route
0.16 ns lower (0.759 against 0.917 ns). fft keeps banks 1 to 3.

10.7 Cells and area
-------------------

Synthesis of release 2.1 counts 45,593 cells in the floorplan's unit count,
against release 2.0's 51,179, and 510,292 um2 of logic against 559,923 um2,
so that the kept outline starts at 48.0% against 49.2%. The 46% start of
section 9.1 is still not reached. The units that changed are listed below;
the rest differ by synthesis alone, within 1%.

====================== =============== =============== ======================================
Unit                   Release 2.0     Release 2.1     Change
====================== =============== =============== ======================================
u_output_fifo          11,338          5,805           5,120 hold multiplexers gone, 160 gates
                                                       and their decode added
u_output_port          3,050           2,882           read multiplexer rebuilt by synthesis
top level              457             388             synthesis
all units              51,179          45,593
====================== =============== =============== ======================================

The estimate of section 1 (38,000 cells) is that of the 75 MHz block with the
48-word FIFO. With local gates the estimate for the grade is release 2.0's
count less the 5,120 hold multiplexers and plus the 160 gates and their
decode, about 46,000, and the count of 45,593 lies below the 76,000-cell
ceiling.

10.8 Power by unit
------------------

Before the change the estimate was release 2.0's 127.7 mW less most of the
storage's 11.7 mW, whose clock pins then switch only on a write, and less
about four fifths of pi's tree's 8.6 mW, whose pin load falls to a fifth,
about 109 mW against the limit of 112 mW, which is release 1.3's energy per
core cycle at 85 MHz (98.9 mW x 85 / 75). It left out the array's longer data
wires. Measured by sign-off at tt on the workload, release 2.1 takes
110.7 mW. The table below gives the units that changed, in mW from
sign-off's power tables of runs 47 and 57 (``make power_table``).

============================================= ============ ============
Unit                                          Release 2.0  Release 2.1
============================================= ============ ============
output FIFO storage (5,120 flops)             11.693       0.279
local gates and word drivers                  \-           0.271
u_gate_pi (pi's tree and the gates' branch)   8.640        2.423
top-level repair buffers                      9.297        9.816
every other unit, macros included             98.076       97.944
total                                         127.706      110.733
============================================= ============ ============

By kind, storage flops take 24.8 mW against 36.2, the clock tree 16.7
against 22.4, other logic 22.5 against 22.3 and the macros 46.8 in both.

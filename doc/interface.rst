..
   ===========================================================================
   interface.rst  Ports, formats and behaviour at the boundary
   ===========================================================================

=============================
sardinella-epic: Interface
=============================

1 Overview
==========

sardinella-epic is the E-field imaging correlator of a 64-antenna array imager.
For each frame (one channel, one time sample) it scatters 64 complex antenna
voltages onto a 32 x 32 aperture grid, transforms the grid with a 2D FFT and
adds the squared magnitudes into a 1,024-pixel image. After a programmed number
of frames the image is sent on the output stream. Frames and configuration
arrive on one input stream. Every rule that a testbench needs to predict the
output words is given here. The internal organisation is described in the
design plan.

2 Ports
=======

The block has four clock inputs, three reset inputs and three interfaces. The
port list is given in the table below.

============ ===== ===== ========= ==============================================
Port         Dir   Width Clock     Function
============ ===== ===== ========= ==============================================
clk_core     in    1               core clock, 85 MHz
rst_core_n   in    1     async     core reset, active low
clk_in       in    1               input clock, 51.2 MHz
rst_in_n     in    1     async     input-side reset, active low
in_valid     in    1     clk_in    beat valid
in_ready     out   1     clk_in    beat accepted when in_valid and in_ready are high
in_type      in    2     clk_in    beat type
in_data      in    64    clk_in    beat payload
clk_out      in    1               output clock, 62.5 MHz
rst_out_n    in    1     async     output-side reset, active low
out_valid    out   1     clk_out   word valid
out_ready    in    1     clk_out   word accepted when out_valid and out_ready are high
out_data     out   32    clk_out   image header and pixel words
scan_clk     in    1               scan shift clock, 20 MHz
test_mode    in    1     static    selects scan_clk at all three clock roots
scan_en      in    1     scan_clk  shift enable, opens every clock gate
scan_in      in    15    scan_clk  scan chain inputs
scan_out     out   15    scan_clk  scan chain outputs
============ ===== ===== ========= ==============================================

The three functional clocks are asynchronous to each other. The table gives
release 2.0, the 85 MHz speed grade. Releases 1.0 to 1.3 run clk_core at
75 MHz and have 12 scan chains, and their other ports are those above. In
functional operation test_mode and scan_en are held low. scan_out is low in the RTL and
carries the chain outputs once the chains are stitched in the layout.

Both streams follow the usual valid/ready rules. A word or beat transfers on a
rising edge of its clock at which valid and ready are both high. Once valid is
asserted, valid and the payload must stay unchanged until the transfer. Ready
may change at any time and never depends on valid within the block.

3 Input stream
==============

3.1 Beat types
--------------

Each beat carries a 2-bit type, listed in the table below.

======= ============= =====================================================
in_type Name          Use
======= ============= =====================================================
0       header        starts a frame
1       voltage       eight antenna voltages of the open frame
2       configuration writes one register or position-table word
3       reserved      discarded, fills idle cycles between frames
======= ============= =====================================================

A frame is one header beat followed by eight voltage beats. Configuration beats
may stand anywhere in the stream, between frames or inside a frame.

3.2 Header beat
---------------

The header fields are listed below. Other bits are ignored.

=========== ======= =================================================
Bits        Field   Meaning
=========== ======= =================================================
2:0         channel selects one of eight position scales
5:4         set     selects one of four position-table sets
=========== ======= =================================================

3.3 Voltage beat
----------------

Voltage beat b (0 to 7) of a frame carries antennas 8b to 8b+7. Antenna 8b+a
is held in in_data[8a+7:8a]. Bits 7:4 of the byte are the real part and bits
3:0 the imaginary part, each a 4-bit two's-complement number (-8 to 7).

3.4 Configuration beat
----------------------

A configuration beat carries an opcode, an address and a data word, as listed
below.

=========== =========================================================
Bits        Field
=========== =========================================================
63:60       opcode
55:48       address
31:0        data
=========== =========================================================

The opcodes are listed in the following table. Other bits are ignored.

====== ====================== =========== ================================
Opcode Target                 Address     Data
====== ====================== =========== ================================
1      position-table word    7:0         31:16 x, 15:0 y (signed)
2      position scale         2:0 channel 15:0 scale (unsigned)
3      integration length     unused      15:0 frames per image
others none                   unused      discarded
====== ====================== =========== ================================

The position table holds four sets of 64 antenna positions. The word for
antenna a in set s is at address 64s + a. The table is a memory that no reset
clears, so it must be written after power-up before the first frame. It keeps
its contents through every reset.

After a core reset every position scale is 0 and the integration length is 2.
An integration length of 0 or 1 acts as 2, because one image takes longer to
send than one frame takes to process.

3.5 Stream order
----------------

Every beat takes effect in stream order. A configuration beat applies to every
voltage beat after it and to none before it, including the antennas of a frame
that is already open. The integration length is the exception: it is taken when
the header of an integration's first completed frame is parsed, and holds until
that integration's image has been formed. An abandoned frame's header sets
none. A length written during an integration applies from the next integration
on.

3.6 Malformed streams
---------------------

The channelizer sends a frame's header and its eight voltage beats back to
back, and fills idle cycles with reserved beats between frames only. A frame is
open from its header until its eighth voltage beat in stream order, or until
it is abandoned. A reserved beat right behind a header is therefore inside the
frame, and one right behind the eighth voltage beat is not.

The rules for beats out of place are given in the table below. The last column
gives whether the event sets the error flag of the next image header (section
5.2). A frame that is abandoned adds nothing to any image and is not counted.

================================================ ===================================== ==========
Case                                             Outcome                               Error flag
================================================ ===================================== ==========
reserved beat (type 3) with no frame open        discarded                             not set
reserved beat (type 3) inside an open frame      discarded, the frame continues        set
configuration beat with an unused opcode         discarded, an open frame continues    set
voltage beat with no frame open                  discarded                             set
header before the open frame's eighth voltage    open frame abandoned, the header      set
beat                                             opens a new frame
input reset (rst_in_n) with a frame open         open frame abandoned                  set
================================================ ===================================== ==========

A reserved beat inside an open frame means that the channelizer's framer has
slipped, so the host must see it. The frame itself is still completed and
counted when its eighth voltage beat arrives. A frame that is open when the
stream ends simply waits for its beats.

The rule for reserved beats is new in release 1.3. In every release a reserved
beat is discarded and an open frame continues, and only the error flag differs,
as given in the table below.

======================== =========== ================= ===========
Reserved beat            Release 1.0 Releases 1.1, 1.2 Release 1.3
======================== =========== ================= ===========
inside an open frame     set         not set           set
with no frame open       set         not set           not set
======================== =========== ================= ===========

4 Processing
============

4.1 Scatter
-----------

For each antenna the position word (x, y) is read from the set that the header
names, and the scale s of the header's channel is applied as exact signed
products, px = x * s and py = y * s (32 bits). The grid cell and its fraction
follow from the products as listed below.

=========== =========== ================================
Quantity    Bits        Meaning
=========== =========== ================================
j           px[20:16]   grid column
fx          px[15:12]   column fraction, in 1/16 cells
i           py[20:16]   grid row
fy          py[15:12]   row fraction, in 1/16 cells
=========== =========== ================================

The antenna's voltage v is added to four cells with the bilinear weights given
below. Row and column indices wrap modulo 32.

=============== ===============================
Cell            Weight (0 to 256)
=============== ===============================
(i, j)          (16 - fy) * (16 - fx)
(i, j+1)        (16 - fy) * fx
(i+1, j)        fy * (16 - fx)
(i+1, j+1)      fy * fx
=============== ===============================

A grid cell holds a 16-bit signed real and a 16-bit signed imaginary part, both
zero at the start of each frame. The contribution to a cell is re(v) * w and
im(v) * w. Contributions are added in antenna order, and each part saturates
to -32,768 or 32,767 after every addition. Antennas that land on the same cell
therefore give the same result whether they are neighbours in the stream or
far apart.

4.2 Transform
-------------

The grid is transformed by a row pass and then a column pass. Each pass applies
the same 32-point transform to a line of 32 cells, as a decimation-in-frequency
radix-2 algorithm in five stages on an array A[0..31] of complex values:

- stage s (1 to 5) has span L = 32 >> s;
- for every group start g (0, 2L, 4L and so on) and every n from 0 to L-1,
  a = A[g+n] and b = A[g+n+L] are replaced by A[g+n] = h(a+b) and
  A[g+n+L] = t(h(a-b), 16n/L);
- h(z) halves each part by an arithmetic shift right by one bit in a halving
  stage, and leaves it unchanged otherwise;
- t(z, k) multiplies by W_k = c_k - j s_k, giving
  re = (re(z) c_k + im(z) s_k + 8,192) >> 14 and
  im = (im(z) c_k - re(z) s_k + 8,192) >> 14, with arithmetic shifts;
- output k of the line is A[r(k)], where r reverses the five bits of k.

Stages 1, 2 and 3 halve in the row pass, and stages 1 and 2 halve in the column
pass, so the 2D result is the discrete Fourier transform divided by 32, less a
bias from the floored halvings that is largest in row u = 0 (up to about 26
units). The steps above define it exactly. The twiddle factors are 16,384 cos(2
pi k / 32) and 16,384 sin(2 pi k / 32) rounded to the nearest integer, as
listed below.

==== ======= ======= ==== ======= =======
k    c_k     s_k     k    c_k     s_k
==== ======= ======= ==== ======= =======
0    16384   0       8    0       16384
1    16069   3196    9    -3196   16069
2    15137   6270    10   -6270   15137
3    13623   9102    11   -9102   13623
4    11585   11585   12   -11585  11585
5    9102    13623   13   -13623  9102
6    6270    15137   14   -15137  6270
7    3196    16069   15   -16069  3196
==== ======= ======= ==== ======= =======

The row pass transforms grid row i and puts output k into grid cell (i, k). The
column pass then transforms grid column k, and its output u is the sky voltage
F(u, k).

No stage of the transform can overflow 16 bits, so none saturates. Each antenna
adds at most 256 * sqrt(128) to the sum of cell magnitudes, so that sum is at most
185,363 for 64 antennas, saturation included. After the three halvings of the
row pass no partial sum exceeds 23,171, and after the column pass no output
exceeds 5,793.

4.3 Image
---------

The power of pixel (u, v) in one frame is P = re(F(u, v))^2 + im(F(u, v))^2,
at most 2^27. An image is the sum of P over the frames of one integration. The
first frame of an integration sets each pixel to its P, and every later frame
adds P with an unsigned 32-bit sum that saturates at 2^32 - 1.

An integration is a run of completed frames whose count is the integration
length taken at its first header. The first completed frame after a core reset
starts an integration, and the frame after an integration's last one starts the
next.

5 Output stream
===============

5.1 Image order
---------------

Each image is sent as one header word followed by 1,024 pixel words. Pixel
word w (0 to 1,023) is pixel (u, v) with

- p = w / 64, m = (w mod 64) / 2 and e = w mod 2;
- u = r(m), the five bits of m reversed;
- v = 2p + e.

This is the order in which the column pass writes the image, so the readout of
one image can run while the next integration's first frame is processed.

5.2 Image header
----------------

The header word holds the fields given below.

=========== ============= ==========================================================
Bits        Field         Meaning
=========== ============= ==========================================================
31          padded        the image sent before this one was cut short by a core
                          reset and completed with zero words (free if an output
                          reset cut the zero words short, or came while rst_core_n
                          was low or being released)
30          error         since the previous header was formed a beat was discarded
                          with an error or a frame was abandoned (section 3.6)
29:16       sequence      image count since the last core reset, from 0, modulo 2^14
15:0        length        integration length of this image (2 where 0 or 1 was
                          written)
=========== ============= ==========================================================

The sequence number counts every image formed, including one whose readout an
output reset abandoned. An image is formed after the last power write of its
integration's final frame. An event is reported in the first header formed
after the core parses the beat concerned, and the core can parse a beat up to
two frame intervals after it was accepted, so an event near the end of an
integration can be reported in that image's header or in the next one.

6 Flow control and throughput
=============================

A frame takes at most 1,200 core cycles with two FFT paths (FFT_PATHS = 2) and
2,200 with one, from the start of its scatter to the start of the next frame's
scatter when the input stream keeps up and out_ready stays high, readout frames
included. At full input rate in_ready therefore falls, and header beats are
then accepted once a frame interval.

The readout of an image runs alongside the next integration. It begins once
every word of the image before it has been accepted. The next integration's
first frame never overwrites a pixel that has not yet been read, and it holds
until it can proceed. A long stall of out_ready therefore stalls processing
and, through the input buffer, in_ready.

7 Resets
========

7.1 Common rules
----------------

Each reset is asserted asynchronously and released synchronously inside the
block. No port accepts a transfer while the logic behind it is in reset or
while its buffer is being cleared after a reset of either side. A buffer
between two clock domains is emptied when either domain is reset.

At power-up rst_core_n and rst_out_n must be low together for at least three
clk_out cycles with clk_out running, because only both resets together clear
the padded flag (section 5.2), which an output reset alone keeps.

7.2 One reset alone
-------------------

The outcome of each reset asserted alone is given in the table below.

============ ================================================================
Reset        Outcome
============ ================================================================
rst_in_n     Beats that the core has not taken from the input buffer within
             four core cycles of the assertion are lost, and an open frame is
             abandoned (section 3.6). Frames whose beats the core has taken are
             processed; up to 16 accepted beats that wait in the input buffer
             are lost. Configuration is kept. in_ready is low during the reset
             and until the buffer has been cleared.
rst_core_n   Frames in process, the image being formed, images that wait for
             their readout, a pending error flag and the configuration
             registers are lost, and the sequence number restarts at 0.
             in_ready falls at once at the assertion and rises within 14
             clk_in cycles plus 10 core cycles of the release (21 clk_in
             cycles with the core at 75 MHz). A word presented on out_data
             stays until it is accepted, and up to four more buffered words
             may follow it. If no word is presented, up to four buffered words
             may still be sent. If an image was partly sent, its presented
             word counting as sent, its remaining words are then sent as
             zeros, and the next header has the padded flag set.
rst_out_n    out_valid falls at once. The presented word and the rest of the
             image being sent (the oldest image whose readout has begun and
             whose last word has not been accepted, even if none of its words
             has been presented) are discarded, as are images formed while
             rst_out_n is low or before the output buffer has been cleared
             after the release; their sequence numbers are skipped. The core
             sees the assertion up to four core cycles late, so an image formed
             in that time may be kept, and one whose readout begins in that
             time is discarded. The next word sent after the release is the
             header of the next image. While rst_out_n is low and an image is
             kept, processing holds as during a stall of out_ready.
============ ================================================================

7.3 First access after a reset
------------------------------

A beat offered in the first clk_in cycle after rst_in_n is released is held by
in_ready until the input buffer has been cleared, which takes at most 16
clk_in cycles. A word is offered on out_data only once the output buffer has
been cleared after rst_out_n, and the first such word is a header.

8 Test mode
===========

With test_mode high, scan_clk drives all three clock roots and each reset comes
straight from its port, so that a scan pattern shifted through a reset
synchronizer never resets the block. With scan_en high every regional clock gate
is open and no memory is selected.

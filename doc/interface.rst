Interface specification
=======================

caledonia_enc turns rectangles of 24-bit pixels into Tight-encoded rectangles. Pixels come in
from the frame reader on a 32-bit valid/ready stream clocked by ``core_clk``. Each rectangle
leaves as one AXI4-Stream packet to the packet engine, clocked by ``out_clk``. This document
gives everything that is seen at the ports: the input framing, the configuration registers, the
choice of encoding, the exact bytes of every packet, the resets, and the outcome wherever two
requests meet on one resource. The reference model (``model/``) implements it byte for byte.

Ports
-----

======================  =====  =========  =====  ==================================================
Port                    Width  Direction  Side   Description
======================  =====  =========  =====  ==================================================
``core_clk``            1      in         west   Core clock, 75 MHz
``out_clk``             1      in         west   Output clock, 62.5 MHz, asynchronous to ``core_clk``
``core_rst_n``          1      in         west   Core reset, active low, asynchronous assertion
``out_rst_n``           1      in         west   Output reset, active low, asynchronous assertion
``test_mode``           1      in         west   Scan test mode, static
``scan_en``             1      in         west   Scan shift enable, static in each mode
``scan_in``             8      in         west   Scan chain inputs, one bit a chain
``scan_out``            8      out        west   Scan chain outputs, one bit a chain
``pix_data``            32     in         north  Header, register write or pixel word
``pix_valid``           1      in         north  Input word valid
``pix_ready``           1      out        north  Input word accepted when high with ``pix_valid``
``enc_tdata``           64     out        south  Packet data, first byte in bits [7:0]
``enc_tkeep``           8      out        south  Byte enables, one bit a byte of ``enc_tdata``
``enc_tlast``           1      out        south  Last beat of a packet
``enc_tuser``           1      out        south  With ``enc_tlast``: the packet was cut short
``enc_tvalid``          1      out        south  Beat valid
``enc_tready``          1      in         south  Beat accepted when high with ``enc_tvalid``
======================  =====  =========  =====  ==================================================

A word is transferred on ``pix_*`` in every ``core_clk`` cycle in which ``pix_valid`` and
``pix_ready`` are both high, and a beat on ``enc_*`` in every ``out_clk`` cycle in which
``enc_tvalid`` and ``enc_tready`` are both high. Both streams follow the AXI4-Stream rules: a
source never withdraws a word it has offered, and ``pix_ready`` and ``enc_tvalid`` come from
registers. ``pix_valid`` may be low between any two words.

In functional operation ``test_mode`` and ``scan_en`` are held low. ``scan_out`` is then
undefined. ``test_mode`` may change only while both resets are asserted.

Clocks
------

``core_clk`` runs at up to 75 MHz (13.333 ns) with a duty cycle between 45% and 55% at the
port. The duty cycle matters because the deflate engine compares window data that its SRAM
gives after the falling edge. ``out_clk`` runs at up to 62.5 MHz (16.0 ns) and has no fixed
phase relation to ``core_clk``. Either clock may run slower or stop outside a reset. In scan
shift both clocks run at 20 MHz.

Input stream
------------

Every word on ``pix_data`` is a header, a register write or a pixel. The block starts, and
restarts after a core reset, expecting a header. Bits [31:28] of a header give its type.

=============  ==========================================================================
Bits [31:28]   Header
=============  ==========================================================================
0x1            Rectangle header: height in bits [25:16], width in bits [9:0]
0x2            Configuration header: the number of register writes that follow in bits [3:0]
other          No header. The word is dropped and the next word is read as a header
=============  ==========================================================================

A rectangle header is followed by exactly width x height pixel words in raster order (rows top
to bottom, each row left to right). A pixel word carries red in bits [23:16], green in bits
[15:8] and blue in bits [7:0]. Bits [31:24] of a pixel word are ignored. Other bits of a header
are ignored.

A configuration header is followed by as many register-write words as it states. A register
write carries the register address in bits [31:24] and the value in bits [23:0].

Malformed headers
~~~~~~~~~~~~~~~~~

================================================  ==========================================
Case                                              Outcome
================================================  ==========================================
Rectangle header with width 0 or height 0         Dropped. No pixels are expected after it
Rectangle header with width x height over 512     Dropped. No pixels are expected after it
Configuration header with a count of 0            Dropped
Register write to an address not listed below     Ignored, and counted as one of the writes
Header of any other type                          Dropped
================================================  ==========================================

After a dropped header the next word is read as a header. A frame reader that sends pixels after
a dropped rectangle header should send them with bits [31:28] at zero, so that they are dropped
too.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

=======  ==================  ======  =======  ===========================================================
Address  Name                Bits    Reset    Description
=======  ==================  ======  =======  ===========================================================
0x00     ``ENABLE``          [3:0]   0xF      Encodings allowed: [0] fill, [1] bitmap, [2] indexed palette,
                                              [3] gradient. Copy is always allowed
0x01     ``PALETTE_LIMIT``   [6:0]   64       Most colors in an indexed palette. A value under 3 acts as 2
                                              and one over 64 acts as 64
0x02     ``GRADIENT_WIDTH``  [9:0]   96       Widest rectangle that may use the gradient filter. A value
                                              over 96 acts as 96
0x03     ``STREAM_RESET``    [3:0]   --       Writing a one to bit *s* asks for a reset of zlib stream
                                              *s*. Each write adds its requests, so two writes in one
                                              packet ask for both
=======  ==================  ======  =======  ===========================================================

Only the bits listed are stored, and the clamp applies to them. The registers can be written
only, so a clamped value is seen in the encodings chosen. A
rectangle uses the values in force when its header arrives. A write takes effect for every
rectangle whose header follows the configuration packet, and for none before it, however far
those rectangles have got. Two writes to one register in one packet leave the later value.

A stream reset asks that the next rectangle to use that zlib stream starts a new stream. The
request is taken by the first rectangle whose header follows the packet and whose data is
compressed on that stream. A fill or uncompressed rectangle never takes it, and a request for a
stream with a request already waiting adds nothing. The bound of 96 pixels on
``GRADIENT_WIDTH`` comes from the write-back of compressed data, derived in the design plan
(section Compressed data).

Choice of encoding
------------------

The block counts the distinct colors of each rectangle through a 256-entry hash table. The
table entry of a color is

.. code-block:: text

   hash(r, g, b) = r xor rotl8(g, 3) xor rotl8(b, 6)

where ``rotl8(x, k)`` rotates an 8-bit value left by *k*. A new color goes into the first empty
entry among ``hash``, ``hash + 1``, ``hash + 2`` and ``hash + 3`` (modulo 256), and gets the
next palette index, so indices follow the order of first appearance. The table starts empty
for every rectangle. Counting stops, and the rectangle is full color, when a new color finds all
four entries taken by other colors (probe overflow), or when it would be color number *L* + 1,
where *L* is the effective ``PALETTE_LIMIT``.

The encoding of a rectangle with *c* colors (counting not stopped) is the first that applies:

==================================================  ========================================
Condition                                           Encoding
==================================================  ========================================
*c* = 1 and fill enabled                            Fill
*c* = 2 and bitmap enabled                          Bitmap (palette filter, two colors)
3 <= *c* <= *L* and indexed palette enabled         Indexed palette (palette filter)
gradient enabled and width <= ``GRADIENT_WIDTH``    Gradient filter
otherwise                                           Copy filter
==================================================  ========================================

A rectangle whose counting stopped takes one of the last two rows.

Filtered data
~~~~~~~~~~~~~

A pixel is sent as three bytes (red, green, blue), called TPIXEL below.

- Copy: the TPIXEL of every pixel in raster order, 3 bytes a pixel.
- Indexed palette: one byte a pixel, the pixel's palette index.
- Bitmap: one bit a pixel, the palette index, most significant bit first in each byte. Each row
  starts a new byte and the last byte of a row is padded with zeros.
- Gradient: for each pixel and each component, the byte (pixel - prediction) modulo 256, where
  the prediction is left + above - above-left clamped to 0..255. A neighbour outside the
  rectangle counts as 0.

Zlib streams
------------

The block keeps four zlib streams, numbered 0 to 3, each with its own deflate engine and 2 KB
history. A rectangle is compressed when its filtered data is 12 bytes or more. Smaller data is
sent as it is and leaves every stream untouched.

Stream assignment
~~~~~~~~~~~~~~~~~

Each encoding has its usual stream: copy 0, bitmap 1, indexed palette 2, gradient 3. A
rectangle that is not a fill takes its usual stream, unless the rectangle just before it in
arrival order was given that same stream, in which case it takes stream 1 if its usual stream is
0 and stream 0 otherwise. A fill rectangle is given no stream, and an uncompressed rectangle's
stream is assigned by the same rule. After a reset, the first rectangle takes its usual stream.
The rule depends on arrival order only, and it lets two
rectangles in the two buffers compress at once. Rectangles of one stream are compressed in
arrival order.

Compressed data of one rectangle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compressed data of a rectangle is, in order:

1. The zlib header 0x38 0x11 (deflate, 2 KB window, no dictionary), when the rectangle takes a
   reset of its stream. After a reset of the block every stream has a reset waiting.
2. One deflate block with fixed Huffman codes (BFINAL 0, BTYPE 01), holding the filtered data
   as the tokens below, then the end-of-block code.
3. A sync flush: an empty stored block (3 zero bits, zero bits up to the byte boundary, then
   0x00 0x00 0xFF 0xFF).

Bits are packed least significant first, as RFC 1951 states. The zlib trailer is never sent,
because a stream never ends. A stream reset clears the stream's history.

Tokens
~~~~~~

Deflate uses one hash-head table a stream with ``HASH_HEADS`` entries (32 in this design), and
one candidate a position. The positions of a stream count its bytes since its last reset,
modulo 2048. Let the filtered data of a rectangle be ``B[0]`` .. ``B[n-1]``, at stream positions
``pos(i)``, and let ``F(i)`` be the number of bytes of the stream before ``B[i]`` since its last
reset. For ``i <= n - 3`` the head index of position *i* is

.. code-block:: text

   v    = B[i] xor rotl8(B[i+1], 3) xor rotl8(B[i+2], 6)
   h(i) = (v xor (v >> k)) mod HASH_HEADS,     k = log2(HASH_HEADS)

The tokens follow from this procedure, in which ``L`` is the length of the match in progress
and ``D`` its distance.

.. code-block:: text

   L = 0
   for i in 0 .. n-1:
       if L == 0:
           d = none
           if i <= n-3 and head[h(i)] is valid:
               d = (pos(i) - head[h(i)]) mod 2048
               if d < 1 or d > min(2032, F(i)): d = none
           if i <= n-3: head[h(i)] = pos(i)
           if d is not none and byte at distance d before B[i] == B[i]:
               L = 1;  D = d
           else:
               literal B[i]
       else:
           if i <= n-3: head[h(i)] = pos(i)
           if byte at distance D before B[i] == B[i]:
               L = L + 1
               if L == 258: match (258, D);  L = 0
           else:
               if L >= 3: match (L, D)  else: literals B[i-L] .. B[i-1]
               literal B[i]
               L = 0
   at the end: if L >= 3: match (L, D)  else: literals B[n-L] .. B[n-1]

The byte at distance *d* before ``B[i]`` may lie in an earlier rectangle of the same stream. A
byte that ends a match is always sent as a literal, never as the start of another match. This
keeps the engine at one window read for every byte, so it takes one byte in every cycle on any
data. The distance is held to 2032, 16 short of the window, so that the window's write and
read ports never address one word in the same cycle. A stream reset marks every head invalid.

Packets
-------

Each rectangle leaves as one packet, in arrival order, with these bytes:

==========================  ============================================================================
Field                       Bytes
==========================  ============================================================================
Control byte                Fill: 0x80. Otherwise: bit 6 set when a filter id follows, bits [5:4] the
                            stream, and bit *s* of [3:0] set when the rectangle takes the reset of
                            stream *s* (only its own stream can be set)
Fill color                  Fill only: the TPIXEL of the rectangle's color
Filter id                   1 for bitmap and indexed palette, 2 for gradient. Copy sends none
Palette                     Bitmap and indexed palette: number of colors minus one, then each color's
                            TPIXEL in palette order
Compact length              Compressed rectangles only: the length of the compressed data, 7 bits a
                            byte from the least significant group, bit 7 set when another byte follows
Data                        The compressed data, or the filtered data when under 12 bytes
==========================  ============================================================================

Packet bytes go out in order, eight a beat, the first in ``enc_tdata[7:0]``. Every beat but the
last has ``enc_tkeep`` = 0xFF. The last beat of a packet that ends normally has its low *m* bits
of ``enc_tkeep`` set for its *m* bytes, with ``enc_tlast`` = 1 and ``enc_tuser`` = 0, and its
bytes above the kept ones are zero.

For example, a 16 x 16 rectangle of one color 0x102030 gives the 4-byte packet 0x80 0x10 0x20
0x30, one beat with ``enc_tkeep`` = 0x0F.

Throughput
----------

The input takes one word a cycle, except while a hash probe runs, while no buffer is free and
around resets. A pixel whose lookup reads further hash-table entries stalls the input for at
most one cycle for each of them, and these cycles show at ``pix_ready`` up to five pixels after
that pixel (headers, register writes and dropped words in between do not count). Each deflate engine takes one filtered byte in every cycle in which its feeder
offers one, on any data. Two rectangles, one in each rectangle buffer, are compressed at once. The output side can
send eight bytes in every ``out_clk`` cycle.

While no buffer is free, the input takes a rectangle's header and the next two words, then
waits. A rectangle buffer is free again once its packet's last beat has entered the 16-beat
output FIFO.

Resets
------

Each domain has its own reset. No port accepts a transfer while the logic behind it is in
reset, so ``pix_ready`` is low while the core or the data path is in reset, and ``enc_tvalid``
is low while the output side is in reset. A reset acts on its own domain at its assertion and
ends two cycles of its clock after release. The other domain sees it only through a
synchronized handshake, at one of its own clock edges. An output reset reaches the core's data
path within four ``core_clk`` cycles of its assertion. A core reset reaches the output FIFO's
read side within one ``core_clk`` cycle and four ``out_clk`` cycles of its assertion, or, when
the core sees a handshake under way at the assertion, of the core seeing that handshake let the
read side go. If the core still sees the handshake holding the read side when the core reset
ends, that handshake takes the reset's place, since the core's view of it has held the FIFO's
write pointer clear and the data path in reset, so no word has gone in. Until then the other
domain's port goes on as before. A word that the input takes
while ``pix_ready`` is still high is counted by the parser, and beats that the FIFO holds are
still offered on ``enc_*``.

=================================  =====================================================================
Event                              Outcome
=================================  =====================================================================
``core_rst_n`` alone               Every core register is reset, apart from the reset handshake's
                                   request, view and echo and the output FIFO's write pointer,
                                   which the handshake clears. Configuration returns to its reset
                                   values and every stream has a reset waiting. Every rectangle not
                                   wholly sent when the reset reaches the FIFO's read side is lost,
                                   since the FIFO is emptied then. On ``enc_*``, a beat offered by
                                   then stays offered until taken. If the packet is still open
                                   after it, one more beat ends it with
                                   ``enc_tlast`` = 1, ``enc_tuser`` = 1, ``enc_tkeep`` = 0 and
                                   ``enc_tdata`` zero. No beat of a lost rectangle is sent after that
``out_rst_n`` alone                The output side is reset and its packet in progress is dropped.
                                   The core's data path (color counter, buffers, scheduler, engines,
                                   formatter, output FIFO) is reset too, so every stream has a reset
                                   waiting and every rectangle not yet sent is lost. The input parser
                                   and configuration keep their state: the rest of a rectangle or
                                   configuration packet in progress is still counted, its pixels are
                                   dropped and its register writes are kept
Both at once                       As for ``core_rst_n``, with the output side reset as well. A
                                   packet open at the time ends with the abort marker or is
                                   dropped without one, whichever reset reaches the output stage
                                   first, so the outcome is free
=================================  =====================================================================

The data path leaves reset once both sides of the output FIFO have been cleared. After the
later of the two resets ends, ``pix_ready`` rises within fourteen ``out_clk`` cycles and eighteen
``core_clk`` cycles, counted together, and after a core reset the first word accepted is read as
a header. The first rectangle whose header
is accepted after ``pix_ready`` has risen is encoded normally, with a zlib header on its stream,
unless ``out_rst_n`` has been asserted again before its header is accepted.

In test mode (``test_mode`` high) the reset synchronizers are bypassed, so that scan controls
the registers' resets. Each reset pin then acts on its registers directly, in both domains, and
a reset ends at the pin's release instead of two cycles later. The outcome of each reset is as in
the table above.

A reset pulse may be shorter than a clock period. In test mode an ``out_rst_n`` pulse must span a
rising edge of ``core_clk``. At power-up both resets must be asserted, and ``out_rst_n`` must
span three rising edges of ``core_clk``.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - A configuration packet and rectangles still in flight
     - The packet affects only rectangles whose header follows it
   * - A stream reset and a rectangle given that stream earlier
     - The earlier rectangle keeps the old stream, and the reset is taken by a later rectangle
   * - Two rectangles finishing compression together
     - They leave in arrival order
   * - Write-back of compressed data to the word that the feeder reads in the same cycle
     - The write waits a cycle. This is not visible at the ports
   * - Window SRAM write and read ports
     - Never on one word in one cycle, because of the distance limit
   * - Hash table insert and the lookup of the next pixel
     - The lookup sees the insert, since pixels are counted in order
   * - Both resets released in the same cycle
     - As for a core reset

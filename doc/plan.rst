Design plan
===========

caledonia_enc is the Tight encoder of the KVM-over-IP controller. The frame reader, north of
the block, sends rectangles of 24-bit pixels. The block counts the colors of each rectangle,
picks fill, bitmap, indexed palette, gradient or copy, compresses the filtered data on one of
four zlib streams and hands each rectangle as one packet to the packet engine on the south
side. It is one flat level on sky130hd, named ``caledonia_enc`` for the top module, the
sign-off configuration and the limits. The ports, the packet format and every rule seen at the
ports are in the interface specification. This document covers how the block is built.

Clocks, resets and modes
------------------------

============  =========  ===================  ================================  ===========
Clock         Port       Period               Setup / hold uncertainty          Mode
============  =========  ===================  ================================  ===========
core_clk      core_clk   13.333 ns (75 MHz)   0.40 / 0.05 ns                    func
out_clk       out_clk    16.0 ns (62.5 MHz)   0.48 / 0.05 ns                    func
both          same       50 ns (20 MHz)       0.40 / 0.05 ns                    shift
============  =========  ===================  ================================  ===========

The two functional clocks are asynchronous. The only crossings are the output FIFO's Gray
pointers, the FIFO words they qualify, the reset handshake's request, echo and ``read_held``, and the
reset pins. Shift mode has ``scan_en`` and
``test_mode`` high. Capture is not a signed-off mode.

``core_clk`` is constrained with its falling edge at 7.333 ns, the latest edge that the 45% to
55% duty cycle of the interface specification allows. The window SRAM gives its read data after
the falling edge and the match loop ends at the next rising edge, so the loop is closed against
the shortest low phase.

Each domain has an active-low reset, asserted asynchronously and released through
``reset_sync`` two edges later. In ``test_mode`` the synchronizer is bypassed so that the pin
controls the registers. Six resets come out of the two pins:

==================  ========  =========================  =========================================
Reset               Clock     Asserted by                Resets
==================  ========  =========================  =========================================
core_rst_n_sync     core_clk  core_rst_n                 input parser, configuration registers
datapath_rst_n      core_clk  core_rst_n or handshake    color counter, buffers, scheduler, feeders,
                                                         engines, formatter
fifo_write_rst_n    core_clk  handshake                  FIFO write pointer and its synchronizer
out_rst_n_sync      out_clk   out_rst_n                  output stage
out_rst_core_n      core_clk  out_rst_n                  the reset handshake's view of
                                                         ``read_held`` and its echo
fifo_read_rst_n     out_clk   out_rst_n or handshake     FIFO read side
==================  ========  =========================  =========================================

A reset of one domain reaches the other only through ``reset_handshake``, so that no register
changes between its own clock's edges except at its own reset. The output side holds its FIFO read side in reset while
``read_held`` is high. The core samples ``read_held`` through ``u_read_state_sync``, and its view
holds the FIFO write pointer in reset directly while it shows the read side held. At each edge
the core holds the data path while it sees the read side held and lets it go when it sees it
running, and it echoes the held state that it has seen (``held_echo``). The output side
lets the read side go once it sees that echo, which says that the write pointer has been
cleared. The output side holds the read side again on an output reset or on the core's request
(``flush_request``).

A core reset holds the data path and leaves a request pending (``reset_pending``). The core
raises ``flush_request`` while the request is pending and it sees the read side running, and the
first handshake that it sees holding the read side once its reset has ended takes the request.
That handshake may have begun before the core reset. The data path writes nothing once either
the core reset or the core's view of the handshake holds it, and the view clears the write
pointer from then on, so the pointer has been cleared after the last word went in, and the
handshake serves the core reset as well. A core reset does not reset the core's view of ``read_held`` or
the echo, so the core never forgets a handshake that the output side is still answering.

An output reset sets ``read_held`` and, through a third reset synchronizer on ``core_clk``
(``u_core_out_reset``), sets the core's view of it to held and clears the echo at the same
moment. The write pointer is cleared at once, the core holds the data path at its next edge,
and it never acts on a view from before the reset. Such a view could show the read side running
and let the data path go for a cycle after the reset. The echo stays low until the core's copy
of the reset ends, and the output side's synchronizer of it is reset with the output side, so
the echo that lets the read side go was made after the reset, at an edge at which the write
pointer was cleared.
While the core sees the read side held it raises no request, so a request from before the reset
cannot start another handshake.

The write pointer is cleared only while the read side is held, because the core's view shows
the read side held only after it is, and the output side lets go only after seeing the echo of
that view. The pointer stays clear until the core sees the read side running. The read side
therefore never sees the write pointer jump, and a stale FIFO entry can never look valid. Each
signal that crosses is a single bit. The core raises a request only on seeing the read side
running, and it drops ``held_echo`` at the same edge, so the output side can see the request at
most one edge before it sees the echo fall. It takes the request into a hold at that edge and
looks at the echo again only at the next one. The request's synchronizer has no reset, since the
output side ignores the request while it holds the read side. An output reset also resets the
read pointer at once while the data path may still write until the core's next edge, but the
write pointer is held clear from the reset on, so those words never count.

An output reset changes the core's view between ``core_clk`` edges, and ``datapath_held`` and
``flush_request`` sample it unsynchronized. At an edge just after the reset, one of them can take
the old view and the other the new one for a cycle. The worst outcome is the data path running
for one cycle with the read side held, while the write pointer is held clear, so no word
counts.

The data path is held from a reset until the core sees the read side running with no request
pending, and the FIFO takes no word until then. ``pix_ready`` falls through its register's reset
pin, one register and the data path's reset tree after a ``core_clk`` edge. The timer checks the
tree's recovery and removal at every register but does not time a reset pin through to the
port, so that path is held to the port budget by its structure alone, and it is not in the
reported slack. In C10 (the first form of the handshake) the reset reached ``pix_ready``'s
register 4.18 ns after its launching register's clock at ss, against the 8.03 ns that the
port's 5.3 ns output budget leaves, before that register's reset-to-output delay and the output
buffer.

Every power-up asserts ``out_rst_n`` too, which sets ``read_held`` and the core's view of it and
clears the echo. ``flush_request`` follows from the core's view at the first ``core_clk`` edge,
and the output side ignores it until the echo rises, two ``core_clk`` edges after the reset's
release at the earliest, so the handshake starts from a known state.

Clock distribution
~~~~~~~~~~~~~~~~~~

Both clock pins are on the west edge, and most registers lie 1 to 4.7 mm from them. Left to
itself, the tree builder joins each pin to its tree with long unbuffered wires, which global
routing then detours through the congested middle band. In run R3 the ``core_clk`` skew grew
from 0.269 ns after the tree (run C6) to 1.023 ns on the routed block, and the ``out_clk`` port
registers lay 1.381 ns apart against the specification's limit of 0.5 ns. We therefore build
the top of each tree ourselves and let the tree builder work only below fixed taps. The clock
tree stage finds the band, the sinks and the gates in the placed database, so the structure
follows the placement.

Each clock pin drives a clkbuf_16 in the row beside it. From there a trunk of clkbuf_16 cells,
at most 1,000 um apart along it, runs to the middle band between the two macro rows, the one
route that crosses no macro. For ``core_clk`` the trunk runs along the band to the middle of
the core and splits in two three times, into eight taps at the middle of eight equal stretches
of the core, each about 590 um wide:

::

   pin -- port buffer
              |
              +--------- along the band ---------+ middle of the core
                                                 |
                    +----------------------------+----------------------------+
             +------+------+                                           +------+------+
          +--+--+       +--+--+                                     +--+--+       +--+--+
          1     2       3     4                                     5     6       7     8

Every tap is the same number of stages and the same length of wire from the pin. Each register
takes the tap of its own stretch, north or south of the band, and the tree builder builds one
tree below each tap and one below each clock gate. A branch without registers is left out. The
clock gates of the four engines (1,682 registers each) and of the palette's eight groups are
moved to the middle of their registers and fed one trunk stage ahead of their tap, because a
gate and its tree take about 1 ns longer than a tap's own tree at ss. The SRAM clock pins are
taken off before the tree is built and then hung on the leaf net of the nearest register of
their own clock net, so that each window is clocked with its engine's registers.

For ``out_clk`` the trunk runs along the band to above the output stage's cluster and down to
its middle, where one tap feeds one tree for the whole cluster. No branch leaves the trunk on
the way, so the spread of the port registers is the spread of that one tree.

Once the trees are built, a clock buffer with more than 16 loads (the SDC's fanout limit), or a
leaf whose registers span more than 150 um, is cloned, and its loads are split between the
copies by position, so that no path gains a stage. Each leaf buffer then stands at the middle
of its registers, so that no clock pin hangs at the end of a long leaf wire. The
skew trim of run C3 delays every branch to the latest register, for both clocks, in two rounds
around legalization. The trunks keep the default wire rule, because with a rule of twice the
width and spacing global routing took the rule off one trunk net after another and ran all its
congestion passes again each time (run G6).

Each of the four synchronized resets is rebuilt from its synchronizer as a tree of buffers, in
place of the repeaters that placement's repair strung along the net. The tree splits four ways
at each level until a leaf buffer drives at most 12 registers, so every register is the same
number of stages from its synchronizer and removal follows the clock skew.

Setup is repaired after the tree to the clock tree's stage margin and after global routing to
the global route's (see Setup margins). Hold is repaired at ss and ff at both stages, with the
flow's hold margin of 0.05 ns.

After the tree, at ss on the placement estimate (runs C6 on P20 and C7 on P31):

=================================  ======================  ======================
Figure                             Stock tree (run C6)     Own trunks (run C7)
=================================  ======================  ======================
``core_clk`` skew                  0.269 ns                0.217 ns
``out_clk`` skew                   0.518 ns                0.198 ns
``core_clk`` insertion, mean       6.520 ns                7.150 ns
Largest clock pin slew             0.554 ns                0.374 ns
Setup WNS, ``core_clk``            +1.326 ns               +1.758 ns
Hold WNS at ff                     +0.051 ns               +0.051 ns
=================================  ======================  ======================

C7's mean ``core_clk`` insertion is 0.63 ns longer than C6's. The functional budget of
``scan_in`` counts from the mean register arrival, so its path to the head of chain 7, which the
clock tree stage's summary leaves out, loses about as much.

The structure does not yet hold on the global route. In run G7 ``core_clk`` reached its
registers in 9.00 to 11.98 ns, because the router took the trunk nets round the congestion of
the band. The guides of ``clknet_trunk_3``, which joins the middle of the core to the next two
trunk buffers 590 um either side, cover 2.5 mm of the band and the full height of the core.
The trunks were drawn straight after the router's first passes and took the detours only in
its congestion passes (run G9), which move them off the band's met3 where the overflow lies.
The detours therefore go with the overflow. Keeping every net above the leaves on met4 and met5
does not serve, because met5 cannot carry the whole tree (run G12). Until a global route
closes without overflow, the skew after the tree says little about the skew after routing.

Data flow and units
-------------------

=========================  ==================================  =============================================
Unit                       Modules                             Job
=========================  ==================================  =============================================
Input                      ``pixel_in``, ``config_regs``       parse headers, hold configuration, drive
                                                               ``pix_ready`` from a flop with a two-word skid
Color counter              ``color_counter``,                  hash lookup at one pixel a cycle, two palette
                           ``color_palette``                   banks, encoding choice, buffer writes
Rectangle buffers          2 x ``rect_buffer``                 ping-pong storage of one rectangle each, then
                                                               of its compressed data
Scheduler                  ``rect_scheduler``                  buffer states, streams, stream resets, order
Feeders                    4 x ``stream_feeder``               read a buffer, filter, one byte a cycle
Deflate engines            4 x ``deflate_engine``              LZ77 over a 2 KB window, fixed Huffman codes,
                                                               sync flush, write-back queue
Formatter                  ``tight_formatter``                 packet bytes, 64-bit packing
Output                     ``output_fifo``, ``enc_out``        asynchronous FIFO, ``out_clk`` output stage
Wrappers                   ``sram_512x32``, ``sram_256x32``,   kit macros and cells behind our own names
                           ``clock_gate``, ``sync_2ff``,
                           ``reset_sync``
=========================  ==================================  =============================================

Memories
~~~~~~~~

=====================================  =====  ================  ================================
Macro                                  Count  Size (um)         Use
=====================================  =====  ================  ================================
sky130_sram_2kbyte_1rw1r_32x512_8      2      683.1 x 416.5     rectangle buffers
sky130_sram_1kbyte_1rw1r_32x256_8      1      479.8 x 397.5     color hash table
sky130_sram_2kbyte_1rw1r_32x512_8      4      683.1 x 416.5     deflate windows
=====================================  =====  ================  ================================

Port 0 of each macro is used for writes only, with byte masks, and port 1 for reads. Both ports
register their inputs at the rising edge, and the read data appears after the falling edge. The
kit gives typical Liberty only, so every SRAM timing and power figure in this project is an
estimate, taken with a 10% derate.

The kit's LEFs carry no antenna values, so the tech stage adds them to its run-time copies, pin
by pin, from the kit's own data for each macro. An input's ANTENNAGATEAREA is the gate area (W x
L times the multiplier) of every transistor on the pin's net. We find those transistors by
flattening the macro's SPICE netlist in the kit, titled "OpenRAM generated memory" (in
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice), down to the devices. An output's
ANTENNADIFFAREA is the drain area of its drivers. The netlist gives no drain areas, so the cell
that holds those drains is extracted with Magic from the kit's layout (mag in the same folder)
and takes the netlist's place. ``make tech`` on the installed kit prints the same figures for
both macros:

============================================  ====================================  ====================
Pins                                          Devices on the net inside the macro   LEF value (um2)
============================================  ====================================  ====================
din0, addr0, addr1, wmask0, csb0, csb1, web0  D input of the register cell          ANTENNAGATEAREA 0.6
                                              (sky130_fd_bd_sram__openram_dff),
                                              W 1 and 3 um at L 0.15 um
clk0, clk1                                    first inverter of the clock buffer,   ANTENNAGATEAREA 0.222
                                              W 0.36 and 1.12 um at L 0.15 um
dout0, dout1                                  drains of the sense amplifier's       ANTENNADIFFAREA 0.5539
                                              output inverter, 0.1885 and 0.3654
============================================  ====================================  ====================

The stage stops when a LEF pin is not a port of the netlist, when an input reaches no gate or an
output no drain, and on any netlist line that it cannot read. A separate Magic extraction of the
register cell and the clock inverter gave the same widths and lengths as the netlist.

Color counter
~~~~~~~~~~~~~

Each pixel's color is hashed to an entry of the 256-entry table, whose word holds the color and its
palette index. Entry valid bits are 256 flops, cleared when the first pixel of a new rectangle
reaches the resolve stage, which follows the compare and decides the inserts. A lookup reads the
color's entry through port 1 and compares it in the next cycle, straight from the SRAM's output
after the falling edge. A pixel that finds another color there stays in the compare stage and reads
the next entry in the following cycle, up to four entries in all, so each further entry costs one
stall cycle. In a checkerboard of two colors of one hash, for example, every pixel of the displaced
color reads two entries, and the rectangle takes 1.5 cycles a pixel. The retry is decided late in
the cycle, so it only switches port 1's address between the compared pixel's next entry and the
read stage's own address, both made from registers. The pixel in the read stage keeps its place and
reads once the retry is over, and no pixel behind has read data in flight, so nothing is replayed.
The stall is known too late for ``pix_ready``, which must settle 5.3 ns before the edge, so
``pix_ready`` comes from a flop, a pixel accepted in the cycle of a retry waits in a one-pixel skid
slot, and two words of skid buffer sit ahead of the lookup. A color being inserted is forwarded to
later pixels of the same rectangle only, because the SRAM write lands after the next read, and
every pixel carries a rectangle tag for that. The pixel is written to its buffer with its palette
index in bits [29:24], after the lookup's latency. The two palette banks of 64 colors, one for each
buffer, are in flops behind clock gates, so the formatter can send one rectangle's palette while
the next rectangle is counted. The banks and their read multiplexer form their own module,
``color_palette``, which synthesis keeps whole so that placement can find its cells.

Deflate engine
~~~~~~~~~~~~~~

Each engine writes every byte it takes into its 2 KB window SRAM and compares one window byte
for every byte it takes, following the token procedure of the interface specification. The
window word at the candidate address is read through port 1 and its data, after the falling
edge, goes through the lane select and the byte compare, and the result picks the next port-1
address before the next rising edge. Both next addresses (candidate plus one, and the new
candidate of the next position, already checked against the distance limit) are prepared
earlier, so the compare only drives the last mux select.

The loop budget at the slow corner is:

=====================================================  ==========
Item                                                   Time (ns)
=====================================================  ==========
Clock period                                           13.333
Latest falling edge (55% high)                         -7.333
SRAM read delay, 0.53 ns with 10% derate               -0.58
SRAM address setup, 0.10 ns with 10% derate            -0.11
Setup uncertainty                                      -0.40
Left for lane select, compare, address mux and wires   4.91
=====================================================  ==========

A byte that ends a match is sent as a literal, so the engine never needs a second read for one
byte and keeps one byte a cycle on any data. A byte is written to the window in the cycle
after it arrives, three or four positions ahead of the byte being compared, so even distance 1
reads a word that was written cycles earlier and never the word being written. At the other
end the distance limit of 2032 keeps the read at least 11 bytes clear of the write. An
assertion in the engine checks that the two ports never address one word in one cycle. The
head table of ``HASH_HEADS`` entries (11-bit position and a valid bit) is in flops and is read
and written every cycle.

Compressed data
~~~~~~~~~~~~~~~

The compact length comes before the data, so each rectangle's compressed data is held whole,
in its own rectangle buffer, and read back by the formatter. The engine writes through port 0
into space the feeder no longer reads. For a full-color rectangle of *n* pixels (copy or
gradient), byte *j* of the data goes to lane 3 of word *j* (the feeder never reads lane 3)
until the feeder has passed word *j*, or up to *j* = *n*. From that word, *s*, the data fills
whole words *s* to 511, then lanes 0 to 2 of the words that the feeder has passed, from word 0.
The first eight bytes always go to lane 3 unless the data is complete sooner, so that the first
beat of every packet is read back in the same time. The engine hands *s* to the scheduler with
the length, and the formatter reads the data back in the same order. For a palette rectangle
the data goes to lanes 0 to 2 of words 0 to *n* - 1 (the feeder reads only the index in lane 3),
then to whole words *n* to 511. Both orders hold 2048 bytes (2048 - *n* for palette), more than
the worst case of 9/8 of the filtered data plus about 8 bytes. A write to the word that the
feeder reads in the same cycle waits one cycle.

For example, a copy rectangle of 512 pixels whose first 363 pixels have one color and whose
other pixels are bright noise compresses to about 518 bytes, since the one-color part takes only
a few. The first eight bytes go to lane 3 of words 0 to 7. By then the feeder has long passed
word 8, so the other 510, nearly all 9-bit literals, go four to a write into words 8 to 135.

In lane 3 each write carries one byte, while incompressible data gives up to 9/8 byte a cycle.
The queue therefore grows by up to *n*/8 bytes there, 64 bytes at 512 pixels, plus the zlib
header and a match and a literal from one cycle (36 bits). The queue holds 80 bytes. Whole words
below *n* are written only once the feeder has passed them, but the feeder passes a word every
three cycles, more than the 9/32 word a cycle that the engine can fill. Once the data has left
lane 3 the queue therefore does not grow again.

The queue must also empty soon after the engine's last byte, because the engine takes its next
rectangle only then. While bytes wait for lane 3, the write moves on a word a cycle and the
feeder a word every three cycles, so the feeder reaches the write's word only when the queue
has run empty, or when the feeder finishes. In the second case the data has stayed in lane 3
since the queue was last empty, which was less than 1.5 *w* cycles before the feeder's end for
a gradient rectangle of width *w* and never for copy, so at most 3 *w* / 16 bytes wait (18 at
*w* = 96). The engine needs about a dozen more cycles for its last tokens and the sync flush,
in which that backlog and those bytes go four to a write. The engine is therefore done a fixed
time after its last byte, within a cycle or two for the way the last bytes fall into writes
(17 to 19 cycles in simulation of the test cases), and the time from a rectangle's last byte to
the next rectangle's first is the same on any data.

The gradient filter reads the row above, so a word is passed only when the feeder has reached
the pixel below and one to the right. Writes into the third region must not overtake that. At
*n* = 512 the third region starts at data byte 512 at the earliest and word *k* of it is needed
at byte 512 + 3 *k*. When the data leaves lane 3 at word *s*, the third region starts at byte
2048 - 3 *s*, which is later, so the bound below holds for every *s*. After *F* filtered bytes
the engine has produced at most 3.4 + 1.125 *F* bytes, so when word *k* is needed the feeder is
at least at pixel (512 + 3 *k* - 3.4) / 3.375. Word *k* is free once that exceeds *k* + *w*,
which gives *w* < 150.6 - 0.111 *k*. The data ends by byte 1,737, so *k* stays under 409 and *w*
must be under 105. Smaller rectangles have more free words and a looser bound. The limit of 96
pixels leaves 9 pixels (27 bytes) for the pipeline offsets of feeder, engine and queue.

Output
~~~~~~

The formatter packs the packet bytes into 64-bit words with ``enc_tkeep`` and writes them into a
16-entry FIFO of flops with Gray pointers through ``sync_2ff``. The ``out_clk`` side drives
``enc_*`` from registers. The output side can send 8 bytes a cycle at 62.5 MHz (500 MB/s),
while the two engines together produce at most 2.25 bytes a cycle at 75 MHz (169 MB/s).

Size
~~~~

The statement of work plans about 38,000 cells as placed and lets ``HASH_HEADS`` (32 to 128)
be set after the first synthesis to come nearest that figure. The first synthesis of the full
RTL gave 91,282 cells with 64 heads. With 32 heads, the least value accepted, it gives 84,482
cells and 2.54 mm2 including the macros, so ``HASH_HEADS`` is 32. With scan and the later RTL
the netlist synthesizes to 92,364 cells and places about 97,500 (run P20).

The figure of 38,000 was an estimate that left out registers the specification needs. Every
unit is at its specified size, and the difference lies in:

- four write-back queues of about 775 flops each,
- the 16-entry output FIFO of about 1,190 flops,
- the two 64-color palette banks of 3,072 flops and their read logic,
- enable registers, which synthesis builds as a plain flop and a mux because enable flops are
  on the don't-use list.

The planned size is therefore corrected to about 95,000 cells as placed, and the
specification's limits carry that figure. The targets check holds the placed cell count to
within 10% of it. Nothing is padded or removed to move the count.

The figure is a count as placed, so ``scripts/targets.tcl`` counts the placement stage's
database (``placed.odb``): the synthesized netlist with its scan cells and the buffers that
placement adds, with taps apart. Later stages add clock buffers, hold buffers, the ECO stage's
cells and antenna diodes; the check prints the final database's count beside the verdict, with
antenna diodes, taps, decap and fill apart. The check first counted the final database
with its antenna diodes, and E3b's 106,554 (about 4,350 of them diodes) failed on a figure that
the planned size, taken at placement, never held. On E3b's databases the check now gives 98,575
as placed and 102,204 cells with 4,350 antenna diodes apart on the final database.

Floorplan
---------

The outline is a 4:1 rectangle between the frame reader on the north edge and the packet engine
on the south edge. Clock, reset and scan pins are on the west edge. RTL freeze fixed the core
at 4,721.90 x 1,180.48 um (die 4,743.66 x 1,202.24 um, 5,703,060 um2) from the synthesized
cell and macro area at 46% utilization, rounded to whole sites and rows. The floorplan takes
these figures as fixed, so an RTL change after freeze does not move the outline, and a later
netlist only reports its own starting utilization against them (46.2% for the palette read of
this revision). The floorplan check in CI holds the core and die to them, and the
specification's limits hold the die area as a goal.

::

   north edge: pix_* pins at the centre
   +--------------------------------------------------------------------------------+
   |   engine 0 logic      | input strip, color counter, scheduler |  engine 3 logic  |
   |                       [ RB0 ][ HASH ][ RB1 ]   (port 1 down)                    |
   |   feeder 0  engine 1 logic   feeders 1,2   formatter   engine 2 logic  feeder 3 |
   | [ WIN0 ]      [ WIN1 ]        output FIFO, enc_out      [ WIN2 ]      [ WIN3 ]  |
   +--------------------------------------------------------------------------------+
   west edge: clocks, resets, scan        south edge: enc_* pins at the centre

The rectangle buffers sit either side of the hash table in the north row, centred on the input
pins and mirrored so that port 1, read by the feeders and the formatter, faces south. The input
logic writes port 0 from a strip of about 100 um left between them and the north edge. The four
windows are spread along the south row with engine 0 at the west end, each about 20 um above
the core edge so that the lower-edge pins (``din0``, ``wmask0``, ``addr0[1:0]`` and
``addr1[8:7]``, on met4) have a channel. The feed from the buffers to the outer engines and the
merge back to the formatter cross up to 2 mm, so each such path is registered at both ends.
Macros sit on the core edge or at least 14 um from it so that every row gets taps.

Port 1's address pins and clock of a window lie at its east end in R0 (right edge and the
corners beside it), and port 0's at its west end. The output FIFO and ``enc_out``
take the channel between windows 1 and 2 beside the ``enc_*`` pins, so engines 1 and 2 are
placed in the outer channels, and engines 0 and 3 above the end windows. Windows 0 and 1 are therefore
mirrored (MY) and windows 2 and 3 kept in R0, so that each read port, which closes the match
loop, faces its engine. The write port is not timing critical and is reached along the 20 um
channel under the window.

Every signal between the middle band and the north strip, above all the writes into port 0 of
both rectangle buffers and the hash table's lookups and inserts, must pass between the north
row's macros, because they block met1 to met4. The channels either side of the hash table are
therefore 200 um wide, and placement is kept out of them by soft blockages.

The palette is 3,072 registers in eight groups of 16 entries a bank, each with its own clock
gate and first read select, about 148,600 um2 of cells in all. In the middle band, where the
first placements put it, it sat in the block's only east-west channel, so every net between the
west and east halves crossed it, and global routing overflowed there by about 40,000 (runs G4
and G5). It has only 63 port nets (the write's enable, bank, index and color from the color
counter, and the read's bank, index and color to the formatter), so it is now placed first, on
its own, in the north-west corner between the west core edge and rectangle buffer 0, from the
north core edge down. The region is as wide as the corner allows, leaving half a macro channel
beside the buffer's port-0 pins, and as tall as the palette's area needs at a fill of 34%
(1,138 x 384 um), where it is placed at a density of 0.40, so that it spreads over most of
the region. At 0.50 its cluster held nearly all of the overflow left on the global route (run
G11). The corner carries no through-traffic: engine 0 and feeder 0 lie below it,
and the north strip's input logic lies east of the buffer. Every port net is driven from a
register at one end, and the read's color leaves from a register, so the 2 mm to the formatter
take one clock cycle.

The ``out_clk`` registers (the FIFO's read side, its synchronizers, the output reset
synchronizers and ``enc_out``) are placed in the same first pass in a region beside the
``enc_*`` pins, as wide as the pins' span and as tall as their area needs at a fill of 30%, so
that ``out_clk`` reaches one cluster and the output paths stay short. The FIFO's 1,168 entries
are left out of it. Held in a region with them, their read multiplexer could not spread, and
global placement grew the whole block's wire length by 40% (run P24). The rest of the block is
then placed around both regions at the usual density of 0.45, in routability mode, which
inflates cells only where its own congestion estimate is high. That took the thin overflow
above the ``enc_*`` pins and beside window 1 away (trial routes T31 and T32), where a lower
density for the whole block lengthened every net and left more (T33). Global placement counts every blockage
against a region's space, so the channel blockages are lifted while the palette is placed. Each macro's top
edge lies 0.8 um above a boundary of the 6.9 um global-routing cells, which leaves the cells
along its upper pins their full capacity.

Channel sizes
~~~~~~~~~~~~~

Each routing channel is sized from the tracks that cross it where it is busiest. The macros
block met1 to met4, and global routing blocks met5 over them as well (it still does with the
power grid taken out), so a net that has to get past a macro row goes through a channel.
``scripts/channel_pins.py`` counts three figures on a global-routed database: the connected
pins on the macro edges that face each channel, the guides that cross each cut through the
channel (one cut at every boundary of the 6.9 um routing cells, across the channel's flow) and
the free tracks on the same cut. A guide that runs over the half of a facing macro next to the
channel counts for the channel, because that is where it has to go. The free tracks come from
routing the database a second time without its signal nets, so they are what the macros, the
grid and the layer adjustments leave.

A channel's tracks per micron follow from the pitch, the share that global routing holds back
and the share that the power grid takes:

=====  ==========  =========  =========  ===========================  ===========  ============
Layer  Pitch (um)  Tracks/um  Held back  Taken by the grid            Left per um  R3, per um
=====  ==========  =========  =========  ===========================  ===========  ============
met1   0.34        2.94       45%        rails, 2 of every 8 tracks   1.21         0.99 to 1.17
met2   0.46        2.17       35%        via stacks, not counted      1.41         1.10 to 1.21
met3   0.68        1.47       10%        via stacks, not counted      1.32         1.10 to 1.35
met4   0.92        1.09       10%        straps, 2.5 of every 13.57   0.80         0.73 to 0.78
met5   3.40        0.29       10%        straps, 2 of every 4 tracks  0.13         0.12 to 0.15
=====  ==========  =========  =========  ===========================  ===========  ============

met1, met3 and met5 run east and west, met2 and met4 north and south. The last column is
measured on the channels of run R3, on the database of its global route G5. It lies below the
arithmetic on met2 and met3 because the via stacks that join the met4 straps to the rails take
the tracks beside each strap on both layers. On met5 each routing cell holds two tracks, and
the held-back tenth leaves one whole track whatever the straps take. A channel that runs east
and west therefore has about 2.4 free tracks per micron of height, and one that runs north and
south about 1.9 per micron of width.

We size every channel for 25% more tracks than R3 routed across its busiest cut, so that no
cut is more than 80% full. R3's own cuts put the limit there. The band between RB0 and window 1
ran at 92% and overflowed by only 21, while every channel past 100% overflowed by hundreds or
thousands. The margin also covers the repair buffers and the placement changes still to come,
and a congested route sends some nets round through channels that are not theirs. In the table
the tracks at the busiest cut include the guides over the facing macros, and the palette's
share is given in parentheses. The overflow is the database's own (40,742 in all), because the
congestion report of R3 stops at 10,000 horizontal markers.

=========================  ============  ====  ===============  ========  ========  ===========
Channel                    Now (um)      Pins  Tracks in R3     Free      Overflow  Needed (um)
=========================  ============  ====  ===============  ========  ========  ===========
North strip                65.86         112   260 (14)         171       1,593     125
RB0 to hash table          200.10        15    196 (22)         392       0         125
Hash table to RB1          200.10        14    237 (25)         371       17        160
Band, RB0 to window 1      238.96        70    541 (48)         588       21        275
Band under hash table      258.00        42    762 (585)        587       6,980     419
Band, RB1 to window 2      238.96        67    595 (37)         559       247       318
Lifts under windows 0, 3   42.58         40    20, 21 (0)       102       0         10, 11
Lifts under windows 1, 2   42.58         40    182, 183 (8, 9)  102       469, 524  95
West and east ends         60.10, 59.50  6     13 (0)           110, 117  0         9, 8
Window 0 to 1              623.30        16    510 (30)         1,203     8         330
Window 1 to 2              622.84        20    1,561 (1,286)    1,204     8,846     1,009
Window 2 to 3              623.30        16    475 (30)         1,197     0         309
=========================  ============  ====  ===============  ========  ========  ===========

The channels either side of the hash table need 125 and 160 um, so 200 um is enough. R3's
overflow over the hash table itself (8,026) is not theirs. It comes from nets that crossed the
macro because the strip above it and the band below it were full, and the few that cross it
upright beside the channels are already in the channels' counts. The band under the hash table
and the channel between windows 1 and 2 were the palette's. Without its nets they need 97 and
178 um, far less than they have. The band's narrow parts, between the rectangle buffers and
windows 1 and 2, need 275 and 318 um (250 and 298 without the palette), against 238.96 um. The
channels between the outer windows, which hold engines 1 and 2, and the two ends, which carry
the read-port pins of windows 0 and 3, have room to spare.

The north strip is the tightest channel. Its busiest cut, above the hash table where the
``pix_*`` pins come in, carried 260 tracks on 171 free ones. Most are the input logic's own
nets, and 40 go to the north-edge pins of RB0 from its write-port registers, which R3 placed at
the channel beside RB1, about 900 um away.

A lift carries its window's 40 write-port nets. Under windows 0 and 3, R3 routed 20 and 21
tracks across the busiest cut, and even if all 40 came in from one end they would need 21 um
with the margin. The 182 and 183 tracks under windows 1 and 2 were mostly the output stage's
nets beside the channel between them, and the output stage now has its own region beside the
``enc_*`` pins.

The core height is fixed, so the strip, the band and the lift share the 347.4 um that the two
rows of 416.54 um macros leave, and what one gains another loses. With R3's demand they would
need 118 + 298 + 21 = 437 um even without the palette's nets and with the output stage out of
the lifts, 90 um more than the core has. We would therefore move what the lifts do not need to
the strip, the channel furthest short, and leave the band as it is. ``WINDOW_LIFT`` goes from
40 to 20 (lift 21.88 um, 52 free tracks for 40 nets) and ``NORTH_STRIP`` from 60 to 80 (strip
86.56 um, about 225 free tracks). The windows and the north row both move down by 20.7 um, so
the band keeps its 238.96 um. ``MACRO_CHANNEL`` stays at 200 and ``WINDOW_END_GAP`` at 60. The
strip then holds R3's 246 tracks without the palette at 109%, still above the 80% we size for,
so the rest of its demand has to come down in placement.

The trial global routes of the new placement decided the final figures (Runs, section Palette
in the north-west corner). With the lift at 20 um, a strip of 80 um left 541 of overflow after
15 congestion passes with the palette's region filled to 40% (T29) and 1,402 with it filled to
34% (T30), most of it in the strip in both. A strip of 100 um left 1,107 with the lift at 40 um
(T28), where the band of 204 um overflowed instead, and 101 with the lift at 20 um and the
palette at 34% (T31), spread thinly. The flow therefore uses ``NORTH_STRIP`` = 100 and
``WINDOW_LIFT`` = 20. The band is then 219 um high, and T31 found no overflow in it beyond
single tiles of 15.

Power grid
----------

The grid has met1 rails along the rows, vertical met4 straps that join the rails to horizontal
met5 straps, and the met5 straps, which are the block's supply pins. The met5 straps also cross
every SRAM and drop vias onto its upright met4 supply pins at both sides. Signals route on met1
to met5 as well, so each met4 and met5 strap takes signal tracks.

======  ==========  ==========  ===================  ============================================
Layer   Width (um)  Pitch (um)  Straps               Vias at a crossing
======  ==========  ==========  ===================  ============================================
met1    0.48        rows        rails                a stack of 5, 4 and 4 cuts up to each strap
met4    1.6         55.2        85 vccd1, 86 vssd1   3 via4 cuts under each met5 strap
met5    5.4         68.0        17 vccd1, 18 vssd1   3 via4 cuts onto each SRAM pin
======  ==========  ==========  ===================  ============================================

The specification allows a static drop of 3% of the supply on each rail, 48 mV of the slow
corner's 1.60 V. The drop in the level above adds to ours, so we keep half of it, 24 mV (1.5%),
for the block. The other half is left to the level above, because it carries the block's whole
current from its pads to the ends of our straps, over at least half the block's length, and its
grid is not known yet. Since met5 is the top layer, the level above can reach our straps only at
the west and east edges, and we assume that it connects both ends of every strap. Fed from one
end, the met5 part of the drop would be four times larger. Note that sign-off feeds the straps
along their whole length, so its figures on R3 (0.044% on vccd1, 0.040% on vssd1) leave out the
drop along met5.

The workload on R3 took 96.08 mW at tt, 49.33 mW of it in the SRAMs including the
specification's 5 mW for each. We divide it by the slow supply and design for 96.08 mW / 1.60 V
= 60.1 mA on each rail, which is more than the block draws at 1.60 V because the charge per
cycle falls with the supply. The densest 50 um square of R3's placement, below rectangle
buffer 1, takes 0.28 mW (70 nA/um2), and the heaviest SRAM, a rectangle buffer, 9.19 mW
(5.74 mA).

With both ends fed and the load spread along a strap, the drop at its middle is I R / 8. For N
met5 straps of width W on a net, each 4,721 um long, at the kit's maximum of 0.0358 ohm a
square::

   drop = 60.1 mA x 0.0358 ohm x 4,721 um / (8 N W) = 1.27 V um / (N W)

We leave 3 mV for the rails, met4, the vias and the uneven load, so met5 may take 21 mV and N W
must be at least 60 um. The platform's grid, 43 straps of 1.6 um (68.8 um), met this, so its
width was not what needed to change.

A strap takes every track on which a minimum-width wire would come nearer to it than the minimum
spacing. The met5 tracks are 3.4 um apart for 1.6 um wires at 1.6 um spacing, so a strap centred
midway between two tracks takes just those two for any width up to 5.4 um. The platform's straps
were off that centre and took two each, 172 of the 353 tracks. We therefore spend the width in
fewer straps of 5.4 um, 68 um apart (20 tracks), which gives N W = 17 x 5.4 = 91.8 um on vccd1
and 13.8 mV by the formula. This is the widest pitch in whole pairs of tracks that still puts a
strap of each net in the 40.6 um channel under the windows (half the pitch at most
40.6 - 5.4 = 35.2 um).

Neither drop nor current bounds the met4 pitch, since met4 only joins met5 to the rails. In the
densest region a rail carries 0.38 uA/um (70 nA/um2 over the 5.44 um of rows that it feeds), so
with straps 55.2 um apart it drops 0.04 mV and each via stack passes 21 uA. The pitch comes from
the floorplan instead. The rows beside the end windows are at least 57.5 um long from the core
edge to the window's halo, and 55.2 um (60 tracks) is the widest pitch in whole pairs of tracks
that puts a strap of each net inside any such stretch. At a wider pitch pdngen adds straps of its
own there. A 1.6 um strap midway between the met4 tracks (0.92 um apart, 0.3 um wires at 0.3 um
spacing) takes two of them. The platform's pitch of 27.14 um is no whole number of tracks, and
its 347 straps took 955 of the 5,156 tracks.

The limits for electromigration are the technology LEF's average DC current densities at 90 C,
which the kit's own LEF repeats. The currents are those of the flow's estimate below.

=======================================  =======  ========  =====
Element                                  Limit    Estimate  Ratio
=======================================  =======  ========  =====
met1 rail, 0.48 um                       1.34 mA  0.09 mA   0.07
Via stack at a rail, 5 cuts of via       1.45 mA  0.09 mA   0.06
met4 strap, 1.6 um                       10.9 mA  0.44 mA   0.04
via4 array in the core, 3 cuts           7.47 mA  0.83 mA   0.11
met5 strap, 5.4 um                       54.9 mA  4.30 mA   0.08
via4 array onto an SRAM pin, 3 cuts      7.47 mA  3.56 mA   0.48
=======================================  =======  ========  =====

PDNSim draws each macro's current at one point in its middle, so the via array nearest that
point takes most of it. Each SRAM has at least 10 arrays on each net, and a single array could
carry a whole rectangle buffer (5.74 mA) within its limit. In the platform's grid these arrays
had one cut, and the same estimate gave 2.0 of 2.49 mA (0.80).

The flow's estimate runs PDNSim (analyze_power_grid) on R3's clock-tree database with this grid
in place of its own. It feeds each met5 strap at both ends, gives every instance its power from
R3's workload with 5 mW added to each SRAM, takes the current at 1.60 V and uses the kit's
maximum resistances, vias included. check_power_grid found every instance connected on R3's
floorplan, placed and clock-tree databases with this grid, and every SRAM supply pin takes vias
from at least five met5 straps.

===============  =================  =================  ===========  ===========
Grid             Drop, kit maximum  Drop, kit nominal  met4 tracks  met5 tracks
===============  =================  =================  ===========  ===========
Platform's       18.1 mV (1.13%)    14.3 mV (0.89%)    955 (18%)    172 (49%)
This one         15.5 mV (0.97%)    12.3 mV (0.77%)    340 (6%)     70 (20%)
===============  =================  =================  ===========  ===========

The drops are those of vccd1, with vssd1 within 0.1 mV, and the shares count the track length
outside the macros. The new grid also has half the via stacks (11,646 on vccd1 against 23,626),
which frees met2 and met3 beside them. A trial global route of R3's placed database with 15
congestion passes fell from 26,382 to 22,253 of overflow, and to 18,456 with the met5 adjustment
at 0. Global routing counts met5 in 6.9 um cells of two tracks and charges a strap to every cell
that it touches, and its 10% adjustment rounds a two-track cell down to one. Its met5 resource
therefore fell from 79,255 to 67,593, although the free tracks rose from 181 to 283.

The estimate rests on R3's netlist and placement, made before the palette moved to the
north-west corner, and is to be repeated on the next full pass. The kit's maximum resistances
are taken with no further rise for 100 C, and the limits for electromigration hold at 90 C.
Sign-off's drop and DRC checks and detailed routing have not yet run on this grid.

Test structures
---------------

Full scan uses eight chains of equal length, within one register, stitched by placement. The
output domain's registers lead chain 7, and a lockup latch joins them to the core registers that
follow. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``clock_gate``, with the test
enable on ``scan_en``: one for each engine, one for each group of palette entries and one for
the configuration registers.

Stage margins and correlation
-----------------------------

Every stage before detailed routing times the block on estimated wires. Placement and the clock
tree lay one resistance and one capacitance per micron along each net's Steiner tree, one pair
for signal nets and one for clock nets. Global routing gives each layer and via its own values
along the routed guides. The statement of work holds these estimates to two figures, one on the
RC and one on the slack that it predicts, and sets a setup margin for each stage.

Both figures on the clean checkout's run R6 (``make -j 3 signoff``, flow of b1d4b06), on the
first clean route R5 (the flow of 0244076, without the ECO stage) and on the earlier dirty pass
R3 (baf2601) are:

============================  ==================================  ===============  ===============  ===============
Figure                        Requirement                         R6               R5               R3
============================  ==================================  ===============  ===============  ===============
RC correlation                95% of nets over 100 um within 10%  10.4% of 17,329  10.4% of 17,329  9.5% of 16,996
                              of extracted wire delay             nets             nets             nets
Slack correlation             all of the 1,000 worst endpoints    738 of 1,000     504 of 1,000     213 of 1,000
                              within 0.4 ns of sign-off slack
============================  ==================================  ===============  ===============  ===============

Both fail. On R3 the route detoured round 40,782 of global-route overflow. R5's route is
clean, and the RC figure barely moves, so the estimates themselves miss and not the route. R6
reproduced R5's route, so its RC figure is R5's; its slack figure is judged against a sign-off
that includes the ECO stage's cells. Both stay open items of the sign-off configuration.

RC correlation
~~~~~~~~~~~~~~

``scripts/fit_rc.py`` extracts the routed database (``route.odb``, before fill) with OpenRCX and
the platform's rules (``rcx_patterns.rules``, one process corner), and times it at ss in the
``func`` mode with propagated clocks (``scripts/extract_nets.tcl``). Every signal and clock net
with at least 100 um of wire on the routing layers is kept, 17,006 on R3. The same nets are then
estimated on the global-route database, so that both sides see the same placement: after the
flow's own global route with its settings, and with the placement estimate.

A net is judged at its slowest sink under extraction. The delay compared is the wire delay, the
late delay of the wire from the driver pin to that sink, as the mean of a rising and a falling
edge. This is the requirement's reading because the RC table holds nothing but wire resistance
and capacitance, and the wire delay is what it sets. The stage delay, which adds the driving
cell's slowest arc into the driver pin, is reported beside it. It is not used for the
requirement, because the cell's delay dilutes the wire's error, so that a stage within 10% can
hide a wire that is off by half. Each estimate is judged on its own nets:

==========================  ===============  ===============  ===============  ===============
Estimate                    R5 wire delay    R5 stage delay   R3 wire delay    R3 stage delay
==========================  ===============  ===============  ===============  ===============
Global route                10.4%            82.4%            9.5%             76.0%
Placement, signal nets      9.0%             47.3%            6.8%             34.7%
Placement, clock nets       0.2%             96.1%            0.2%             91.5%
==========================  ===============  ===============  ===============  ===============

R5 judges 17,329 nets (15,978 signal, 1,351 clock), R3 16,996 of its 17,006.

Of the 17,006 long nets, the 16,996 with a sink that the global-route database also holds are
judged. These figures are for the platform's table, which the flow reads at every stage
(``setRC.tcl``). ``make rc-fit`` on R5's clean route raised the wire-delay shares to 12.0% at
global route and 10.3% on placement estimates of signal nets (86.5% and 77.0% of stage delays),
moving only capacitance: met3 by 11.5%, met4 by 6.6%, met5 by 7.5% and the placement signal
wire by 31.9%. Clock nets stay at 0.2%, since their values are not fitted, and so the script
wrote no table: it writes one only when every group improves. The flow still reads the
platform's table.

The fit (``make rc-fit``) is in place for the first clean route. It starts from the platform's
table, steps each value by 10% in turn, and moves all of them together by least squares on the
logarithm of the stage delay to every sink at ss. Errors beyond 20% count in proportion rather
than squared, because a net that global routing sends round congestion, or that detailed
routing takes another way, would otherwise pull every layer. A value whose 10% step moves the
delays by less than 0.3% keeps the platform's figure. The fit works on the stage delay and is
judged on the wire delay, as above. It writes ``flow/rc_table.tcl``, which the
flow takes once a fit on a clean route meets the requirement.

One trial fit was made before R2, on a trial detailed route of run C1's clock-tree database (two
router passes over 37,661 of overflow, 296,384 violations). Only capacitance moved, since the
wire is too small a part of a stage for the resistances and vias to show. Wire delays within
10% rose from 9.4% to 10.3% at global route and from 6.3% to 9.6% at placement, and the
placement values rose by 44% and 49%, so that the Steiner tree carries the load of the routed
wire:

============================  ==================  ================
Capacitance (fF/um)           Platform            Trial fit
============================  ==================  ================
met1                          0.172               0.168
met2                          0.136               0.132
met3                          0.215               0.245
met4                          0.148               0.152
met5                          0.154               0.166
Signal wire, placement        0.172               0.248
Clock wire, placement         0.215               0.319
============================  ==================  ================

The wire delays missed by far more than any layer value can mend. The global-route estimate of
a net's slowest wire delay was a median 0.71 of the extracted one, and one net in ten lay below
0.45 or above 1.28, because the two routes take different paths.

Slack correlation
~~~~~~~~~~~~~~~~~

``scripts/correlate_slack.py`` takes the endpoints that a whole signoff run lists in the
``func`` mode at ss and keeps the 1,000 with the worst setup slack. Setup checks and path delays
onto register inputs count, recovery does not. Sign-off's slack rests on its own extraction of
the final database, OpenRCX with the kit's max rules at ss and the kit's nominal cut
resistances, which is also the SPEF of the hand-off views at ss. The same endpoints are timed
on the global-route database as the flow times it (``scripts/correlate_slack.tcl``): propagated
clocks, the flow's own global route run again with its settings, global-route parasitics from
the flow's RC table, and the SDC read again once the parasitics are in, so that the port
budgets' reference registers are chosen on wired clocks.

The slack compared is the setup slack at ss of each endpoint, as the stage's slack minus
sign-off's, so a positive difference means that the stage was optimistic. The requirement is
every one of the 1,000 within 0.4 ns, so the figure is the count within 0.4 ns, and the median
and the tails are reported beside it. On R6 the count is 738, with a median of +0.151 ns, a
least difference of -1.586 ns and a largest of +2.368 ns, at the ``scan_in[6]`` path whose ECO
delay cells the global route did not have. On R3 (G5's database against the sign-off run of R3, whose
worst 1,000 endpoints run from -4.697 to +3.487 ns) the count is 213, with a median of +0.694
ns, a least difference of -0.515 ns and a largest of +2.442 ns, at the palette's ``read_color``
registers. Global route reads more slack than sign-off at most endpoints, on a route that
detours round its overflow.

The trial route of C1's database was also timed at each stage, against its own extraction with
the kit's max rules, and gave the medians that the margins below rest on:

============  ===============  ==================================  ==================
Stage         RC table         Stage minus routed slack (ns),      Within 0.4 ns
                               median / 95th percentile
============  ===============  ==================================  ==================
Placement     platform         +2.15 / +5.04                       125 of 1,000
Placement     trial fit        +1.07 / +3.68                       105 of 1,000
Clock tree    platform         +1.90 / +4.58                       146 of 1,000
Clock tree    trial fit        +0.73 / +3.19                       259 of 1,000
Global route  platform         +0.08 / +3.62                       396 of 1,000
Global route  trial fit        -0.29 / +3.18                       324 of 1,000
============  ===============  ==================================  ==================

Both tails came from nets that the two routes took very differently. On the path to
``u_formatter.stage[1][20]``, for example, the global route gave one net 1.1 pF. With the
platform's rules in place of the max rules, the routed slack of the worst endpoints was a
median 0.07 ns better, and the worst slack 0.85 ns better (-3.33 against -4.18 ns).

Setup margins
~~~~~~~~~~~~~

A stage's margin is the setup slack at ss that it must leave for sign-off to close. The
global-route margin is the correlation limit. Each earlier stage adds the median amount by which
it was more optimistic than global route on the 1,000 worst endpoints of the trial route,
measured with the trial fit and rounded up to 50 ps. The tails are left to the correlation
check, because no margin of a few hundred picoseconds covers a detour. Each stage passes its
margin to ``repair_timing`` as its setup margin (placement, clock tree and global route), and
its timing summary reads the slack against it. Global route also repairs slew and capacitance
with 20% margin before setup and hold, for the detours that detailed routing adds. The margins are derived again from the first
clean route.

============  ============  ===================================================================
Stage         Setup margin  Reason
============  ============  ===================================================================
Global route  0.40 ns       the 0.4 ns correlation limit, which also covers the median 0.07 ns
                            between the platform's extraction rules and sign-off's max rules
Clock tree    1.15 ns       placement-style wires on the real tree, 0.73 ns more optimistic
                            than global route at the median
Placement     1.60 ns       ideal clocks and Steiner wires, 1.18 ns more optimistic than
                            global route at the median
ECO           0.05 ns       sign-off's own extraction at ss and ff; every net is routed again,
                            but from the same global route (wire length 6.73 m after the
                            ECO in E3b against 6.77 m on R5)
============  ============  ===================================================================

The ECO stage works on the detailed route. It extracts the block at ss and ff as sign-off does,
one corner in each session, and reads the placement estimates first, so that nets which the
repair creates or changes are estimated while every other net keeps its extracted parasitics.
It gives each output that leaves the block straight from a register a ``buf_4`` beside the
register, and repairs slew and capacitance on those parasitics without a margin, since a margin
adds cells whose nets the incremental global route then reroutes far beyond them. A net that is
still over a limit, because its route detours far from its Steiner tree, gets a ``buf_8``
beside its driver's pin, or halfway to loads more than 300 um away when that point is outside
the macros, and its antenna diodes are taken off. The pin and not the cell is taken, because a
macro's centre lies deep inside it. Setup and hold are repaired next, and hold once
more with the shift SDC for the ``scan_in`` paths. The fanout limit is lifted for the repair,
because the resizer counts antenna diodes as loads and sign-off does not. Decap cells beside
each new or resized cell are taken out, and only those cells are legalized, with every other
cell locked.

The global route is updated for the changed nets with congestion allowed, so that it moves no
other net, and only the changed and new nets take its guides; every other net keeps the guides
that it was routed on. With congestion allowed the incremental route can send a changed net
round the congested middle band, so a changed net whose guides reach more than 40 um beyond its
pins' box is given that box instead, widened by 10 um and snapped to the global-route grid, on
every signal layer above met1, with met1 only in the global-route cells of its pins as the
global route gives it (``reports/eco_boxed_guides.txt`` lists them). When the box meets a
macro, which leaves only met5 free, the box might hold no way round it, so the net keeps its
incremental guides and takes the guides it was routed on before the ECO as well, so that its
earlier short way stays open. A box over such nets as well filled a quarter of the met4 guide
area and left the route with shorts on the upper layers that it did not clear.
The database and guides are written, and a new session numbers the remaining antenna diodes
again without gaps, so that ``repair_antennas`` can name new ones, and routes every net again
from the guides, with antenna repair, as the detailed-route stage does. An incremental detailed
route of the changed nets alone converges far more slowly on this block than the full route
from the guides.

Figures outside sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/targets.tcl`` reports the statement of work's targets that signoff does not judge,
from the final database, and fails when one is missed.

========================  ==========================================  ==========================
Figure                    Measured as                                 Target
========================  ==========================================  ==========================
Starting utilization      cells and macros over the core in the       46%, to the nearest
                          floorplan database, before taps             percent
Placed cells              standard cells without fill, decap and      within 10% of 95,000, the
                          taps                                        limits' ``cells`` figure
Final utilization         cells, taps and macros over the core        none, a figure
Skew, insertion delay     both clocks at ss and ff, each register at  none, figures
                          the middle of its early and late arrival,
                          skew over all registers of the clock
========================  ==========================================  ==========================

The clock figures use sign-off's SPEF when a whole run has left one, and otherwise an OpenRCX
extraction with the platform's rules.

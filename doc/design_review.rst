Design review
=============

The plan was reviewed twice by reading it against the statement of work, working concrete cases
through it. Each finding below held for the plan as it then stood. The last column names the
testbench run (``+test=...``) or flow run that covers it, and says where that is still open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - One palette for both buffers: an indexed rectangle still compressing in one buffer has its
       palette overwritten by the next rectangle counted in the other
     - high
     - Two palette banks, one for each rectangle buffer
     - ``encodings`` (back-to-back indexed and bitmap rectangles with different colors)
   * - 2
     - A fixed stream for each encoding stops two rectangles compressing at once (two 512-pixel
       photo rectangles both on stream 0)
     - high
     - A rectangle takes another stream when the one before it took its usual stream, so the two
       buffers always compress at once. The rule uses arrival order only, so the output is
       predictable
     - ``streams``, ``overlap`` (every ordered pair of streams at once), ``workload``
       (concurrency figure)
   * - 3
     - Write-back slower than the engine on incompressible data (9/8 byte a cycle against one
       byte a lane-3 write)
     - high
     - Write-back over the unused lane, free words and passed words, with an 80-byte queue sized
       from the first region; a write to the word being read waits a cycle. Full-color data leaves
       the unused lane once the feeder has passed its word, so no backlog outlasts the data
     - ``incompressible`` (bright noise in copy at 512 pixels and in gradient at 96 pixels wide);
       ``workload`` (calibration pass: one-color or flat data, then 9-bit literals ending just
       under the pixel count, in copy and in gradient)
   * - 4
     - Unbounded hash probes: a 512-color ramp fills the table and the 257th color probes forever
     - high
     - Four probes at most; an exhausted probe or a color past the limit ends counting
     - ``encodings`` (512-color ramp, same-hash color set)
   * - 5
     - The last color of one rectangle leaks into the next through the lookup pipeline
     - high
     - Rectangle tag through the pipeline, valid bits cleared at the insert stage, forwarding only
       within a rectangle
     - ``encodings`` (last pixel of one rectangle equal to the first of the next, both new)
   * - 6
     - Configuration and stream resets applied when written, not per rectangle
     - high
     - Configuration copied into each rectangle's record at its header; stream resets held
       pending in arrival order
     - ``encodings``, ``random`` (configuration and stream-reset packets between rectangles in
       flight)
   * - 7
     - The gradient width register can exceed the safe bound, so write-back overtakes the row
       above
     - high
     - ``GRADIENT_WIDTH`` clamped to 96, derived in the design plan
     - ``encodings`` (write 128, then 96- and 97-wide noisy rectangles)
   * - 8
     - A reset of one domain alone leaves a zlib stream without its header
     - high
     - Either reset also resets the core data path, so every stream restarts; a core reset ends
       an open packet with ``enc_tlast`` and ``enc_tuser``
     - ``reset_core``, ``reset_out``
   * - 9
     - A displaced color stalls every lookup (1.5 cycles a pixel in a checkerboard)
     - medium
     - Accepted at one stall cycle for each further entry read. A lookup compares its entry as
       the read data arrives, and a pixel that finds another color reads the next entry through
       port 1 in the following cycle while the pixels behind it wait, so each pixel of a color
       displaced by one entry costs one stall cycle
     - ``workload`` (case ``probes``: a checkerboard of two colors of one hash and four colors
       of one hash, each held to its stall bound)
   * - 10
     - A two-edge match loop falls below one byte a cycle on back-to-back short matches
     - high
     - The window word is compared from the SRAM's output in the second half of the cycle and
       the decision picks the next address before the edge
     - ``incompressible`` (short matches at every offset); match loop met at placement in runs
       P3, P4 (+0.176 ns), P13 (+0.440 ns) and P18 (+0.718 ns for the whole block); met after
       the tree in run C5 (+1.326 ns); on the dirty global route G4 the core's worst slack,
       -0.328 ns, is not on the loop; met in the sign-off runs on the dirty routes R2 and R3
       (the same layout), worst window-read path +1.028 ns at ss (engine 2), an estimate on
       typical-only SRAM timing
   * - 11
     - ``pix_ready`` cannot follow a hash collision in the same cycle
     - medium
     - ``pix_ready`` from a flop with a two-word skid buffer ahead of the lookup
     - ``random``, ``backpressure`` (probe stalls with ``pix_valid`` held high); port timing at ss
       met at placement in run P4 and in the sign-off run on the dirty route R3 (``pix_ready``
       output +6.172 ns, its register from ``pix_valid`` +4.002 ns)
   * - 12
     - The windows' lower-edge pins face the core edge with no room to route
     - medium
     - Windows lifted above the south core edge, first by 40 um and, since the plan's channel
       arithmetic (40 nets on 52 free tracks), by 20 um, which gives the north strip room
     - floorplan check in CI (window lift about 20 um, tops on the routing grid, runs P29 to
       P31); no overflow under the windows in trial T31, and at most 1 in the tiles beside
       their lifts in G7 and G8, whose remaining overflow lies elsewhere; no overflow at all in
       the global route G15, and a clean detailed route in R5, whose sign-off found 0 faults
       at the macros' edges in LVS and 0 router violations

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A stream reset written just after a rectangle's last pixel is taken by that rectangle, or
       used up by a small uncompressed one, so the next compressed rectangle has no zlib header
     - high
     - Requests are copied into the next rectangle's record at its header and join the stream's
       pending bits in arrival order; only a compressed rectangle takes one
     - ``encodings`` (reset right after a last pixel; an uncompressed rectangle in between)
   * - 2
     - A candidate that fails after two window reads costs two cycles for one byte
     - high
     - One window byte is compared for each byte taken, and the byte that ends a match is a
       literal, so reads never outnumber bytes
     - ``incompressible`` (candidates failing after one and two bytes)
   * - 3
     - An output reset during an incoming rectangle leaves the parser and the scheduler in
       disagreement
     - medium
     - The parser keeps counting across an output reset, drops the rest of that rectangle and
       starts again at the next header
     - ``reset_out``
   * - 4
     - The window can be read and written at one word in one cycle
     - high
     - Distance limit 2032, and the write of each byte three or four positions ahead of the
       compare, so short distances read older words; assertion in the engine
     - assertion in every run
   * - 5
     - A core reset alone can send a stale FIFO word as a good packet when the pointer
       synchronizer resolves before the reset request
     - high
     - Both FIFO pointers are cleared in a reset handshake, the write pointer only while the
       read side is held, and the read side lets go only after the write pointer is clear
     - ``reset_core`` shows the outcome, and an assertion holds the read side to ``out_clk``
       edges in every run; the reset path bench checks the handshake's rules with
       synchronizers that resolve either way
   * - 6
     - The half-cycle match loop is closed with an ideal 50% duty cycle
     - medium
     - Duty cycle of 45% to 55% specified at the port; ``core_clk`` constrained with its falling
       edge at 7.333 ns
     - match loop timed against the 7.333 ns falling edge in the ``func`` mode, met at
       placement in runs P4, P13 and P18 and after the tree in run C5; met in the sign-off
       runs on the dirty routes R2 and R3 (+1.028 ns at ss), an estimate on typical-only SRAM
       timing

Palette read after the first full pass
--------------------------------------

The palette's read was restructured after RTL freeze, because global routing could not fit its
128-way read multiplexer (the ``entry_color`` and ``group_clock`` nets of the congestion report
of run G4). Each group of 16 entries now has its own first select, registered beside it, and
its clock-gate group is the same group. The change was reviewed against the plan and the
interface specification alone, with both versions simulated side by side against a reference
model for 200,000 random cycles. No functional fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A read in the same cycle as a write to the same entry now returns the old color (756 of
       200,000 random cycles differ, each such a read). The tightest use is a 1 x 1 fill, whose
       only pixel writes entry 0 before the formatter reads it as the fill color. The plan did
       not state how soon the read may follow
     - low
     - The module states that a read sees the writes of earlier cycles only. The color
       counter's ``count_done`` is registered at the edge where the last palette write lands,
       and the scheduler and the formatter's index register come after it, so the first select
       samples the entries at least one edge after that write
     - ``encodings`` (1 x 1 and 2 x 1 rectangles), passes on the new RTL; bench, coverage and
       mutants in the function run on this revision
   * - 2
     - The plan's floorplan text still described one 128-way multiplexer in a region in the
       middle band
     - low
     - Plan's Floorplan section rewritten for the palette's corner region
     - trial global routes T23 and T24

Reset handshake
---------------

The reset handshake between the two domains was added after the first full pass, so that each
domain sees the other's reset only at its own clock edges. Its first form was reviewed against
the statement of work, the plan and the interface specification alone, with an event-level model
of the handshake swept over clock phases, reset timings from 0.5 ns pulses up, and slowed clocks,
in which a bit changing near an edge could resolve either way. The RTL was not read.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A second core reset just after the core drops its request: the core takes the output
       side's late answer to the first request for an answer to the second, lets the data path
       go, and then takes the output side's next answer for an output reset, so ``pix_ready``
       falls with no reset and a word taken after it rose is lost
     - high
     - A core reset no longer resets the handshake's own state, only the data path and a
       pending request, which starts only when no handshake is under way; the answer
       synchronizer keeps running through a core reset; the state starts from the output reset
       of every power-up
     - ``reset_core`` (60 pairs of 0.5 ns core resets, the second stepped through the first
       one's handshake, each followed by a fill that must come out whole); it fails on the first
       form in pair 21
   * - 2
     - The plan did not say which reset clears the FIFO write side; read as "every core
       register", a core reset clears the write pointer at once and the read side can send a
       stale word
     - high
     - The plan's reset table gives the write pointer to the handshake alone, and the interface
       specification's core reset row names the exception
     - the handshake as built; ``reset_core``
   * - 3
     - The bound on ``pix_ready`` after a reset did not hold for a slow ``out_clk`` and did not
       say how its two terms combine
     - medium
     - Fourteen ``out_clk`` cycles and eighteen ``core_clk`` cycles, counted together, from
       the end of the later reset
     - every run's check of ``pix_ready`` after a reset
   * - 4
     - The plan did not say when ``read_armed`` falls, and a state that waited for the
       request to fall before clearing it would deadlock
     - medium
     - ``read_armed`` fell at the next ``out_clk`` edge after ``read_held``, whatever the
       request; the present handshake has no such state (third review)
     - ``reset_core`` (double resets)
   * - 5
     - An output reset from answer 01 changes both answer bits at once
     - low
     - The present handshake sends one bit each way, and an output reset resets the core's
       view of it at the same moment (third review)
     - by the structure; the reset path bench with its synchronizer model
   * - 6
     - An output reset resets the read pointer at once while the core may still write
     - low
     - The core's writes in those cycles are cleared by the handshake that follows before the
       read side lets go; stated in the plan
     - ``reset_out``
   * - 7
     - With both resets overlapping, whether a packet open at the time ends with the abort
       marker depends on which reset reaches the output stage first
     - low
     - The interface specification and the integration notes say that the outcome is free
     - not tested
   * - 8
     - The bound after a reset counted from either reset's end, which fails for overlapping
       resets
     - low
     - Counted from the end of the later reset
     - every run's check of ``pix_ready`` after a reset

The final form (c2fb509) was reviewed again in the same way, against the same documents and the
handshake's RTL, with an event-level model that swept both clock periods as well as phases.
Case 1 is repaired and tested. Case 2 is answered by a stated limit in the interface
specification, and case 3 by the specification's bound as it now reads. Case 4 is open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With ``core_clk`` running no faster than ``out_clk`` (40 MHz against 62.5 MHz in the
       case worked), an output reset that lands while the output side answers 11 lets the core
       act on the 11 it sampled before the reset; the output side then answers a request that
       has already dropped, the core takes stale answers, ``write_cleared`` rises while the
       read side runs, and ``pix_ready`` rises and falls again with no reset, so a word is lost
     - high
     - The output side lets the read side go only on the core's echo of the held state, and
       an output reset sets the core's view to held and clears its echo at once, so the core
       acts only on views from after the latest output reset and the output side only on an
       echo made after it (third review, case 1); the data path is held while the core sees the
       read side held
     - ``make reset-path-test`` (the reset path alone: this case at its stated times, sweeps of
       a second output reset across the first one's handshake at ``core_clk`` 40, 33 and 75 MHz,
       and 3,000 random cases of both resets at random clocks); on the RTL before the repair
       this case and 40 of 3,602 cases fail. The bench's ``reset_slow`` (64 pairs of output
       resets at ``core_clk`` 40 MHz, each followed by a fill that must come out whole) fails on
       that RTL too
   * - 2
     - At the nominal clocks, an output reset pulse of 0.3 ns just after the read side lets go
       is seen by the core only after it has released the data path, so ``pix_ready`` rises
       after both resets have ended, takes a header, and falls again; that rectangle is lost
       (1,333 of 81,920 cases in the model)
     - medium
     - The data path still sees an output reset within four ``core_clk`` cycles of its
       assertion, and the frame reader can know of the second assertion, so the interface
       specification (section Resets) now says that the first rectangle after ``pix_ready``
       rises is encoded normally unless ``out_rst_n`` has been asserted again before its
       header is accepted; the integration notes say the same
     - not tested
   * - 3
     - A second core reset just after the read side lets go reaches the read side 89.75 ns
       after its assertion, against the specification's one ``core_clk`` and four ``out_clk``
       cycles (77.33 ns); not visible at the ports, since the FIFO is empty and the data path
       held
     - low
     - The interface specification (section Resets) counts the bound from the core seeing a
       handshake under way let the read side go, and a handshake that the core still sees
       holding the read side when its reset ends takes the reset's place
     - not tested
   * - 4
     - Every handshake of a core reset resets the read pointer while the core's synchronizer of
       it runs; harmless, since the data path is held and the write side's synchronizer is
       cleared before any write, but the plan states the exception for output resets only
     - low
     - open: state it in the plan
     - not tested

The form of 4dd9d2c failed in simulation of the reset path with bursts of output resets (case 1
of the third review, below), and the handshake was rebuilt (79b84da, cc64e2e). The third review took a
first rebuilt form (c199e38) against the plan, the interface specification and its RTL, with a
bench of the handshake, the FIFO and the reset synchronizers that carries sequence numbers
through the FIFO, run on about 380,000 cases with synchronizer bits and reset releases near an
edge resolving either way. It found no stale or lost beat and the two cases of the bound below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With ``core_clk`` at 20.45 MHz and ``out_clk`` at 62.5 MHz, output resets of 0.29, 0.57
       and 0.94 ns at 0, 144.83 and 312.52 ns: the core acknowledges and requests on views of
       the read state from before the latest reset, the output side takes them for that
       reset's, and the read side lets go with the write pointer never cleared after the first
       reset; in the whole block the last beat of a packet already taken comes out again
     - high
     - One bit each way: the output side lets the read side go only on the core's echo of the
       held state, the core clears the write pointer and holds the data path while it sees the
       read side held, and an output reset sets the core's view to held and clears its echo at
       once, through a reset synchronizer of its own on ``core_clk``
     - ``make reset-path-test`` (this case at its stated times and 2,000 random bursts of three
       to five output resets at ``core_clk`` 1.2 to 5 times ``out_clk``'s period, with
       zero-delay synchronizers and with the bench's model); the bench's ``reset_burst``; on
       the RTL of 4dd9d2c 168 and 176 of 5,603 cases fail and six bursts bring back a beat
   * - 2
     - A core reset that arrives just after the read side has let go, while the core still sees
       it held, reaches the read side 91.0 ns after its assertion against 77.3 ns (up to 1.94
       times the bound at slowed clocks); the FIFO is empty and the data path held
     - medium
     - The interface specification counts the bound from the core seeing the read side let go
       when it sees a handshake under way at the assertion
     - throwaway measurement in the reset path bench, not kept
   * - 3
     - A core reset 50 ps after the read side lets go, with the core's first stage taking the
       old value, is taken by the handshake that has just ended, and the read side is not reset
       again; the FIFO is empty and the data path was held and is released once
     - medium
     - The interface specification lets a handshake that the core still sees holding the read
       side when the core reset ends take the reset's place
     - not tested

The third review then took the one-bit form of 79b84da in the same way, with about 240,000
cases that added clock stops, stretched periods and power-ups from random register contents. It
found no failing case under the conditions that the interface allows. It found two terms that
changed no outcome, ``write_cleared`` and the reset of the request's synchronizer, which
cc64e2e removes, and the case below, which needs the core's flops to resolve either way outside
a synchronizer. Its remarks on the documents are answered in the plan and the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 4
     - An output reset 12.5 ns after a ``core_clk`` edge (``core_clk`` 13.733 ns, ``out_clk``
       27.878 ns) changes the core's view of the read side just before the next edge, at which
       ``datapath_held`` can take the old view, so the data path runs for one cycle with the
       read side held; no word counts, since the view holds the write pointer clear from the
       reset on
     - low
     - None; the plan states the case
     - not tested; the benches resolve either way only in synchronizer first stages

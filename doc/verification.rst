Verification
============

The reference model (``model/tight_model.py``) is the specification in executable form. Its
generator writes every test case into ``tests/cases/``, and the model's own tests decode every
compressed rectangle with Python's zlib. The top-level testbench (``tb/caledonia_enc_tb.sv``)
was written from the interface specification. It drives each case into the block, compares
every packet byte with the model, and checks the AXI4-Stream rules and the reset outcomes.

Runs
----

====================  ============================================================================
Run                   What it covers
====================  ============================================================================
``encodings``         every encoding at small and full size, uncompressed data, malformed headers,
                      configuration and stream resets in flight, the gradient clamp, probe overflow
``streams``           stream assignment, same-stream pairs, fills in between
``incompressible``    bright noise in copy and gradient, short matches at every offset, failing
                      candidates
``overlap``           every ordered pair of streams compressing at once, in both buffers
``backpressure``      random input gaps and ``enc_tready`` back-pressure
``reset_core``        a core reset in mid-traffic, late in an ``out_clk`` cycle, an access in the
                      first cycle after it, a reset during a hash probe, the test-mode bypass, and
                      pairs of short core resets stepped through the reset handshake
``reset_out``         an output reset in mid-traffic, 1.4 ns before a ``core_clk`` edge with
                      ``pix_ready`` high, and the rest of the cut rectangle
``reset_slow``        at ``core_clk`` 40 MHz, 64 pairs of 0.3 ns output resets, the second stepped
                      by 7.3 ns through the first one's handshake, each followed by a fill
                      rectangle that must come out whole within the bound on ``pix_ready``
``reset_burst``       at ``core_clk`` 25 MHz, 400 bursts of three to five output resets, each within
                      twelve ``out_clk`` cycles of the one before, each burst after a one-pixel fill
                      that has been sent whole and taken. No beat may come out until the next fill
                      is given, and ``pix_ready`` must be high 100 cycles after the bound. The
                      first 160 bursts have five pulses of 0.77, 0.19, 0.85, 0.20 and 0.30 ns at
                      0, 36.6, 142.9, 160.8 and 288.4 ns, their start stepped by 0.5 ns across
                      the 80 ns in which both clocks' phases repeat, and the rest are random
``workload``          sustained screen-like content, engine rate on literal data and on data with
                      matches, write-back tails, concurrency, input stalls, and the stall bound of
                      hash probes on a checkerboard and on four colors of one hash (case
                      ``probes``)
``random`` (2 seeds)  random mixes with configuration packets
====================  ============================================================================

In every run the bench requires ``pix_ready`` to change only at a ``core_clk`` edge or at a
core reset's assertion, and an assertion at the top level requires the output FIFO's read side
to change only at ``out_clk`` edges, apart from the output reset. The bound on ``pix_ready``
after a reset runs from the end of the later reset, also when no ``core_clk`` edge samples a
short pulse.

The reset path bench (``tb/reset_path_tb.sv``, ``make reset-path-test``, in CI) runs the three
reset synchronizers and the handshake alone, as the top level connects them, and checks the
plan's rules on their four outputs. The data path is held again only after a reset pin has been
asserted since its release or in the four ``core_clk`` cycles before it, and it leaves reset only
while the read side runs. The write pointer is cleared only while the read side is held. The
read side lets go only while the write pointer is held clear, and after an output reset only
once a ``core_clk`` edge has seen the pointer held clear with the read side held. The FIFO's
write side is open while its read side is held only in the four ``core_clk`` cycles after an
output reset's assertion, an output reset reaches the data path by the fourth ``core_clk`` edge,
and the data path and both FIFO sides are released within fourteen ``out_clk`` and eighteen
``core_clk`` cycles of the later reset's end and stay so.

Its cases are the second review's case 1 at its stated times, the third review's case 1 (three
output resets) at its stated times, sweeps of a second output reset over the first one's
handshake (200 steps of 2.37 ns at each of ``core_clk`` 25, 30 and 13.333 ns against ``out_clk``
16 ns), 2,000 random bursts of three to five output resets, each within twelve ``out_clk`` cycles
of the one before, at ``core_clk`` periods of 1.2 to 5 times ``out_clk``'s, and 3,000 random
cases of one to three pulses of either reset, short or long, at ``core_clk`` from 13.333 ns to
51.2 ns and ``out_clk`` from 16 to 24 ns, all at random phases. It is built twice, once with
``rtl/sync_2ff.sv`` and once with the bench's model ``tb/sync_2ff_model.sv``, in which a bit
that changes less than 2 ns before a first-stage edge is taken as its old or its new value at
random.

On the RTL of 4dd9d2c, 168 of the 5,603 cases fail with zero-delay synchronizers and 176 with the
model, the case of three output resets among them. On the present RTL all pass in both builds,
and the longest release came at 46.6% of the bound. On the one-bit form of 79b84da, removing any
one of the terms that the present RTL keeps made some cases fail, in this bench or in the bench of
the third review (design review, section Reset handshake).

The engine rate is measured from the ports, since the bench cannot look inside the block. After
the workload, a calibration pass sends rectangles one at a time. The first 65 hold literals only,
at three sizes on each engine, so their latency does not depend on the data. The time from each
one's last pixel to its packet's first beat is fitted against its filtered length by least
squares, with one slope for each engine and one intercept for each encoding, which gives each
engine a line. After a configuration packet come 15 rectangles with matches. Eight have
one-color or flat data followed by bright noise, split so that the compressed data end just
under the pixel count: copy at 512 and 480 pixels on engines 0 and 1 (once ending just over
512 bytes), and gradient at 8 x 64, 64 x 8, 96 x 5 and 32 x 16 on engine 3. The others are a
one-color copy, runs, short matches, the same split after 300 quiet pixels, a smooth gradient
and two indexed-palette rectangles.

Every rectangle of the pass must send its first beat within 2 cycles of its engine's line. The
2 cycles hold one ``out_clk`` period of quantization and a cycle for the last write-back write or
a one-byte compact length. A rectangle's own rate is its filtered length over its time less the
intercept and the 2 cycles, at most 1,000 bytes a 1,000 cycles. The printed figure
(``engine_rate_milli``) is the lowest rectangle's rate. The lowest engine's fitted rate is
printed beside it (``engine_rate_fit_milli``), with the half-width of its 95% interval.

Mutants
-------

The mutants check on the RTL of cc64e2e catches 26 of 30 drawn mutants, which meets the bar of
26, and 20 of 20 in control logic. The mutant at ``deflate_engine.sv`` line 469 (bit 2 of
``group_length`` inverted) was proved equivalent. The four survivors are known from the earlier
draws, and none can be reached by legal input:

- ``writeback_queue.sv`` line 91, engine 3: the wrong write matters only with about 74 bytes or
  more waiting in the queue, while the worst legal case found (random gradient rectangles of
  flat and bright stretches) fills it to 68.
- ``writeback_queue.sv`` line 135, engine 1 (``feeder_finished_seen`` inverted where the queue
  decides that the feeder has passed a word): engine 1 carries only copy and bitmap rectangles.
  The feeder's pixel count alone passes every word of a copy rectangle by its end, and while the
  feeder runs the mutant only lets the data leave lane 3 at word 8 too soon. In simulation of
  every test case the twelfth byte of a copy rectangle reached the queue after the feeder had
  read word 8, so the early write finds that pixel already read.
- ``match_select.sv`` line 23, engine 2, bit 7: stream 2 only ever carries palette indices,
  which are below 64.
- ``color_palette.sv`` line 37, group 3 of either bank (the group's index compare stuck at 1):
  that group's clock gate then opens on every insert into the bank, and an insert of index i also
  loads entry 48 + (i mod 16). Indices are given in order of first appearance, so each such
  entry is loaded again by its own insert before the formatter can read it, and a rectangle
  reads only the entries that it wrote. The mutant changes the clock power, not the output.
  The same fault in groups 0 to 2 overwrites entries that are already written and still read.

Coverage
--------

Line and branch coverage is measured by the sign-off's coverage check over the twelve runs above
(``signoff run signoff/caledonia_enc.toml --only coverage``, about a minute). A module counts once,
however many instances it has.

=========  ======  =======  ==============
Measure    Target  Reached  Points
=========  ======  =======  ==============
Lines      90%     99.61%   1,517 of 1,523
Branches   90%     99.23%   648 of 653
=========  ======  =======  ==============

The figures are those of the function checks on the RTL of cc64e2e. The points not reached are
the default arms of the input parser's two state machines, which no state code reaches, one arm
of the token grouping in ``deflate_engine.sv`` (line 441) and two arms of the scheduler's start
choice in ``rect_scheduler.sv`` (lines 234 and 282). The bench needed no new stimulus for the
target.

Four-state reset check
----------------------

Verilator runs the bench in two states, so it cannot show a register that reset leaves
unknown. ``scripts/xcheck.py`` simulates a gate-level netlist in Icarus Verilog with the kit's
cell models (zero delay, with 1 ns clock-to-output on flip-flops) and the kit's SRAM models::

    python3 scripts/xcheck.py build/caledonia_enc/synth.v --out build/xcheck

It writes a small bench for the netlist's ports into the output folder. Both resets are low
from time 0, ``core_rst_n`` rises at 128.7 ns and ``out_rst_n`` at 170.0 ns, away from either
clock's edges. After 30 idle core cycles 68 words go in: a 4 x 4 fill, an 8 x 2 bitmap (sent
uncompressed), two headers that are dropped, a 4 x 4 indexed-palette rectangle (compressed), a
configuration packet that leaves only fill enabled, and a 4 x 3 copy rectangle (compressed).
``enc_tready`` stays low for 10 ``out_clk`` cycles after reset, so that nothing clears an
unknown output register early, and then drops about one cycle in four. The run lasts 600 core
cycles from the end of reset.

``pix_ready``, ``enc_tvalid``, ``enc_tlast``, ``enc_tuser``, ``enc_tkeep`` and ``scan_out`` are
checked at every edge of both clocks from the end of reset (two edges after the later release,
or one in test mode). The simulation runs with ``test_mode`` low and again with it high, with
``scan_en`` low. The script exits with 1 if any of these outputs is X or Z, or if the 68 words
and the 4 packets do not all get through. It exits with 2 if it cannot run, that is, on a
missing tool, model or port, a simulation that ends before its verdict, or a tool over its
time-out. On the synthesized netlist it takes about 35 s. The kit's SRAM model reads its memory
array before declaring it, which Icarus rejects, so the script simulates a copy in its output
folder with the declaration moved up.

==============================================  =========  =========  =====================================
Netlist                                         Test mode  Test mode  Unknown outputs (edges of 2,200)
                                                low        high
==============================================  =========  =========  =====================================
``build/caledonia_enc/synth.v``, 64 hash heads  fail       fail       ``enc_tkeep``, ``enc_tlast`` at 673
                                                                      and 679, never with ``enc_tvalid``
                                                                      high
The same, ``enc_tvalid`` flop without reset     fail       fail       adds ``enc_tvalid``, ``enc_tuser`` at
                                                                      47 and 46
Present RTL with the ``enc_out`` change below   pass       pass       none
The same, ``enc_tvalid`` flop without reset     fail       fail       ``enc_tvalid`` at 47 and 46
Placed netlist, chains not yet stitched         fail       fail       all but ``scan_out``, no word taken
==============================================  =========  =========  =====================================

``enc_out`` loads ``enc_tkeep`` and ``enc_tlast`` from the FIFO head whenever the port register
is free, and FIFO entries have no reset. The outputs are then unknown whenever ``enc_tvalid`` is
low and the FIFO entry at the read pointer has never been written, which the AXI4-Stream rules
allow but this check does not. With the three registers reset and loaded only with a beat
(``cut_pending``, ``skid_valid`` or ``fifo_take``), the synthesized netlist (84,517 cells, 32
hash heads) passed in both modes and the bench passed all ten runs. The placed netlist fails
because its scan flops' enable and scan inputs are left open until the chains are stitched.

Clock domain crossings
----------------------

The crossings are listed in the sign-off configuration and judged by the sign-off's crossings
check on the database named there.

=====================================  ============  =====  =============================
Crossing                               Scheme        Mode   Crossings (func / shift)
=====================================  ============  =====  =============================
Output FIFO Gray pointers to sync_2ff  synchroniser  both   10 / 10
Output FIFO words to ``enc_out``       qualified     both   2,352 / 2,352
Reset pins to ``reset_sync``           reset         func   12 / --
Reset pins in test mode                other         shift  -- / 3,657
=====================================  ============  =====  =============================

Synthesis merges the top bit of the read pointer's Gray and binary registers and names the
write pointer's Gray register after the synchronizer input, so the synchroniser entry names
those registers. In shift the reset synchronizers are bypassed and the pins reach the registers
directly. The check takes that entry on its reason alone (both pins are held inactive during
shift). The check passed on the placed database (about 100 s) and on the floorplan database,
whose logic is the synthesized netlist's. Without the entries it found 2,374 unlisted crossings
in func and 6,020 in shift, and an entry with a name that matched no crossing failed.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.py`` simulates a gate-level netlist in Icarus Verilog with the kit's
cell models and the SRAMs as empty stubs::

    python3 scripts/scan_shift_sim.py --netlist NETLIST.v --chains REPORTS/scan_chains.txt

Both clocks run at 20 MHz with ``test_mode`` and ``scan_en`` high and the resets released. Each
chain takes 256 random bits followed by zeros, and every bit must come out of its ``scan_out``
after exactly the chain's length as the stitch reported it. The script prints a line a chain and
exits with 1 on a wrong or unknown bit, and with 2 if it cannot run. It failed as intended on a
netlist with one scan input left open (unknown bit), one tied high (wrong bit) and on a chain
length off by one. On the placed netlist of 1cae842 all eight chains passed in 86 s. The clocks
are ideal and the cells have no delay, so the simulation says nothing about hold in shift, which
the shift mode's timing covers.

Known weaknesses
----------------

- In test mode an ``out_rst_n`` pulse that spans no ``core_clk`` edge is missed by the input
  parser's synchronizer of the data-path reset. Capture is not a signed-off mode, and the
  interface specification (section Resets) requires such a pulse to span a rising edge of
  ``core_clk``.
- The reviews of the reset handshake (design review, section Reset handshake) leave one low
  case open without a test: the plan does not state that a core reset's handshake resets the
  read pointer while the core's synchronizer of it runs. The bound on a core reset reaching the
  read side as the interface specification now gives it (section Resets) has no test, and a
  very short output reset just after the read side lets go at the nominal clocks is a stated
  limit of the specification with no test.
- The reset path bench (``make reset-path-test``) simulates the reset synchronizers and the
  handshake alone at random clock periods and phases with pulses of either reset, and the
  bench's ``reset_core``, ``reset_out``, ``reset_slow`` and ``reset_burst`` runs simulate the
  whole block at ``core_clk`` 75, 40 and 25 MHz only. Overlapping resets of both domains at
  slowed clocks are simulated only in the reset path bench, whose checks are the handshake's
  rules on its four reset outputs, not the block's ports.
- An output reset changes the core's view of the read side between ``core_clk`` edges, and two
  of the core's flops sample it without a synchronizer, so at an edge just after the reset the
  data path can run for one cycle with the read side held (third review, case 4). No bench
  resolves those flops either way, so the case is not simulated.
- The whole-block bench resolves every synchronizer in zero delay. Only the reset path bench
  takes a bit that changes near an edge as either value, and only for the first stage of
  ``sync_2ff``. A reset synchronizer's release near an edge is not modelled.
- A draw of the mutants check on an earlier revision of the handshake took ``test_mode`` stuck
  at 1 in ``u_core_out_reset``, and no run caught it. The mutant bypasses the release
  synchronizer of the core's copy of the output reset. In zero-delay simulation that only lets
  the core echo the held state two ``core_clk`` edges sooner after an output reset, which the
  specification does not bound from below, so no test at the ports can tell the two apart. The
  same holds on the present RTL.
- The four-state check passes on the synthesized netlist of the present RTL and on the final
  netlists of R6 and R12, and the sign-off's gate-level simulation passed on the netlists of R5
  and R6. Neither has run on a final netlist of the present RTL yet.
- The crossings check judges structure only. Gray coding of the FIFO pointers and the
  stability of a FIFO word when it is read are not checked.

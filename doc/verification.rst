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
``reset_core``        a core reset in mid-traffic, an access in the first cycle after it, a reset
                      during a hash probe, and the test-mode bypass
``reset_out``         an output reset in mid-traffic and the rest of the cut rectangle
``workload``          sustained screen-like content, engine rate, concurrency, input stalls
``random`` (2 seeds)  random mixes with configuration packets
====================  ============================================================================

The engine rate is measured from the ports, since the bench cannot look inside the block. After
the workload, a calibration pass sends rectangles one at a time whose data gives no match, so
their latency does not depend on the data, at three sizes on each engine. The time from a
rectangle's last pixel to its packet's first beat is fitted against its filtered length by
least squares, and the slope gives the rate. The printed figure is the lowest engine's, rounded,
with a 95% interval.

Mutants
-------

The mutants check in CI catches 28 of 30 drawn mutants and 19 of 20 in control logic. Three
survivors are known, and none can be reached by legal input:

- ``writeback_queue.sv`` line 87, engine 3: the wrong write matters only with about 74 bytes or
  more waiting in the queue, while the worst legal case found (a 64 x 8 bright gradient) fills
  it to 66.
- ``match_select.sv`` line 23, engine 2, bit 7: stream 2 only ever carries palette indices,
  which are below 64.
- ``color_counter.sv`` line 299 (``replay_count`` never reset): the count runs down while the
  reset lasts, and every reset spans at least two clock edges.

Known weaknesses
----------------

- In test mode an ``out_rst_n`` pulse that spans no ``core_clk`` edge is missed by the input
  parser's synchronizer of the data-path reset. Capture is not a signed-off mode, and the
  specification does not cover such a pulse.
- The race between the FIFO pointer synchronizer and the core reset request (second review,
  case 5) does not appear in RTL simulation. The outcome rests on the reset structure.
- Gate-level simulation and coverage have not been run yet.

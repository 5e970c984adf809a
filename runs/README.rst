Runs
====

Every flow run that decided something. Timing is at placement with ideal clocks, scan flops,
clock gates, 5% OCV, 10% on the SRAMs and the specification's uncertainty, setup at
ss_100C_1v60 and hold at ff_n40C_1v95. SRAM timing rests on typical-only Liberty, so every
slack through a macro is an estimate. No run has reached global routing, so overflow and DRC
counts are not available yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage
     - core_clk WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area, macros apart (mm2)
     - Cells
   * - P1
     - RTL of 7eb8fb6, HASH_HEADS 64
     - placement
     - -2.175
     - -88.104
     - 0.105
     - n/a
     - n/a
     - 0.689 synthesized
     - 90,714 synthesized
   * - P2
     - engine loop rewritten inside ``deflate_engine``, HASH_HEADS 64
     - placement
     - -1.025
     - -11.229
     - 0.154
     - n/a
     - n/a
     - 0.924 placed
     - 91,282 synthesized
   * - P3
     - compare and select in ``match_select`` (RTL of 318f2d9 with HASH_HEADS 64)
     - placement
     - 0.749
     - 0.000
     - 0.154
     - n/a
     - n/a
     - 0.929 placed
     - 92,822 synthesized
   * - P4
     - commit c679f07 (HASH_HEADS 32), clean checkout, ``make ci``
     - placement
     - 0.176
     - 0.000
     - 0.154
     - n/a
     - n/a
     - 0.851 placed
     - 84,482 synthesized, 87,638 placed

   * - C1
     - P4's database
     - clock tree and repair
     - 0.620
     - 0.000
     - 0.048
     - n/a
     - n/a
     - 0.894 placed
     - 1,578 tree cells, 70 hold buffers added
   * - G1
     - C1's database
     - global route (stopped)
     - -0.318 (one pass)
     - -0.318
     - -0.027
     - 40,016
     - n/a
     - n/a
     - n/a

Records: `match loop`_ (P1 to P3), `first clean placement`_ (P4) and `clock tree and global
route`_ (C1, G1).

The figures of C1 and G1 come from an uncommitted copy of the stage scripts that were committed
right after them, run on P4's database; ``reports/c1_g1_summary.txt`` holds the tool's lines.

Match loop
----------

P1 was the first placement of the full RTL. Every failing path was a deflate engine's match
loop, from the window SRAM's read data after the falling edge to the same SRAM's ``addr1``
pins. The tool's own lines for the worst one:

.. code-block:: text

   7.333 v u_engine_2.u_window.u_macro/clk1 (fall)
   7.904 v u_engine_2.u_window.u_macro/dout1[23]
   11.549 ^ _117692_/Y (sky130_fd_sc_hd__a311oi_4)      fanout 9
   12.919 ^ _117700_/X (sky130_fd_sc_hd__buf_2)         fanout 10
   15.005 ^ u_engine_2.u_window.u_macro/addr1[2]
   -2.175   slack (VIOLATED)

The loop had 13 cells after the read data and two heavily loaded select nets. We rewrote it so
that the four lanes are compared in parallel, a registered one-hot lane select reduces them to
one hit bit, and that bit is the only select of a 2:1 mux between two addresses prepared a
cycle ahead. P2 placed that version at -1.025 ns. Its cells were still minimum size, because
the engine is mapped as one module and the mapper saw the SRAM data arrive at the clock edge,
so the loop looked short. P3 moved the compare, reduce and mux into their own module,
``match_select``, which the mapper then sizes as the critical path, and closed the loop with
0.749 ns to spare. A lockstep unit bench of the old and new engines over 2.0 million window
reads found no difference, and the top-level bench passed on both.

First clean placement
---------------------

P4 is ``make ci`` on a clean checkout of c679f07, with ``HASH_HEADS`` at 32. It took 14 minutes
on the machine (8 flow threads beside 6 simulation cores). Every function check, the early
sign-off run and the 58 floorplan checks passed. The worst core_clk path is still a match loop,
now ending at ``csb1`` of engine 1's window through the wrapper's inverter
(``reports/c679f07_worst_core_path.txt``).

.. code-block:: text

   core_clk setup WNS at ss_100C_1v60: 0.176 ns
   out_clk setup WNS at ss_100C_1v60: 5.447 ns
   setup TNS at ss_100C_1v60: 0.000 ns
   hold WNS at ff_n40C_1v95: 0.154 ns

Not checked in P4: the clock tree, routing, extracted parasitics and the ``shift`` mode's
timing. 91 pins remain up to 0.02 ns over the 1.0 ns slew limit that the SDC sets.

The picture below is drawn from the placed database by ``scripts/layout_picture.py`` (macros
black, cells colored by unit: engines 0 to 3 red, orange, green and blue, color counter yellow,
feeders purple, formatter teal, output FIFO dark blue).

.. image:: placed_c679f07.png

Clock tree and global route
---------------------------

C1 built the trees with the SRAM clock pins taken off their nets first and hung on the nearest
register leaf afterwards, so that the macros are clocked with the registers they talk to, and
then repaired setup and hold at both corners. Setup improved to +0.620 ns with no setup buffer,
and 70 hold buffers brought hold at ff to +0.048 ns. Our own measurement over the 14,729
core registers gives an insertion delay of 6.58 ns (5.82 to 7.27 ns) and a skew of 1.45 ns at
ss. The tree builder pads the ungated branch to match the four engine clock gates, and that
spread is the first thing to fix, because registers on port paths must lie within 500 ps of
the mean arrival.

.. code-block:: text

   clock      corner   registers   insertion mean / min / max (ns)   skew (ns)
   core_clk   slow         14729   6.584 / 5.819 / 7.266   1.447
   out_clk    slow           177   2.155 / 2.106 / 2.366   0.260

G1 did not close. After 30 congestion passes the total overflow was still 40,016, and the run
was stopped during antenna repair, so no database was written.

.. code-block:: text

   met1            582475        247018           42.41%             7 /  1 / 10274
   met2            618533        241191           38.99%             1 /  7 / 7948
   met3            659670        254253           38.54%            10 /  3 / 11662
   met4            418977        101528           24.23%             4 / 10 / 8672
   met5             79075         20863           26.38%             4 /  1 / 1460

About two thirds of the overflow lies in gcells over the SRAMs, mostly the hash table and the
rectangle buffers, and a third in the logic between windows 1 and 2 below the hash table (x
2,250 to 3,000 um, y 400 to 700 um). Both need placement-level fixes: keep-outs and lower
density at the channel mouths, and a look at how nets cross the north row. Timing from a
single congestion pass on C1 gave -0.318 ns of setup on engine 1's match loop and -0.027 ns
of hold, with 2.04 ns of skew at ss.

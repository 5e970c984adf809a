Integration notes
=================

caledonia_enc is a hardened block of 4,743.66 x 1,202.24 um on sky130hd, with seven SRAM macros
inside. It takes pixels from the frame reader on its north edge, sends packets to the packet
engine on its south edge, and has its clocks, resets and scan ports on the west edge. This note
gives what the level above needs to place, power, clock and time it. What is seen at the ports
is specified in the interface specification, and the block's own design in the design plan.

The pin tables, the power figures and the views' check come from run R6, a clean checkout's
``make -j 3 signoff`` (Runs, section Clean checkout), which ended in SIGNOFF FAIL on setup and
hold in the paths from ``scan_in`` (an SDC fault, corrected in 835bfbb and not yet run), on slew
at about 196 drivers, and on the correlation figures. The other figures come from the earlier
runs R5 (commit 0244076) and R3 (commit baf2601), and each table names its run. The open items
and their figures are listed in the sign-off configuration's pending list. The views are for trial integration only.

Views
-----

``make views`` builds every view from the final database of the flow (``final.odb``, ``final.v``
and ``final.gds``) into ``build/caledonia_enc/views/``. None of them is committed. Each timing
view is written in an OpenROAD session of its own for one mode at one corner.

=======================================  ==================================================================
File                                     Contents
=======================================  ==================================================================
``caledonia_enc.gds``                    the layout with the kit's cell and SRAM layouts, a copy of the
                                         ``final.gds`` that sign-off judges
``caledonia_enc.lef``                    abstract: pins on their edges and layers, the met5 supply straps,
                                         obstructions over met1 to met5
``caledonia_enc.v``                      netlist without power pins, the flow's ``final.v``
``caledonia_enc_power.v``                the same netlist with ``vccd1`` and ``vssd1`` on every cell
``caledonia_enc_CORNER.spef``            parasitics at ss, tt and ff
``caledonia_enc_MODE_CORNER.lib``        timing model for ``func`` and ``shift`` at each corner
``caledonia_enc_MODE_CORNER.sdc``        constraints at the block's ports for the same mode and corner
=======================================  ==================================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The SPEF is extracted exactly as
sign-off extracts: OpenRCX with the kit's max rules at ss, nom at tt and min at ff, and the cut
resistances of the kit's nominal technology LEF at every corner. On R3 the three files equal
sign-off's SPEF byte for byte, apart from the date line.

The timing models are OpenROAD's extracted models (``write_timing_model``) of the routed block
with that SPEF. Each gives a setup and a hold check from every input to the clock that captures
it, a delay table from the clock to every output, and the clock insertion as the clock tree
path. Note these limits of the models:

- The SRAMs have typical Liberty only, so every arc that passes through an SRAM rests on
  typical data at all three corners. Such figures are estimates, which the Liberty header's
  comment also says.
- The models are written without the SDC's derates, so the SRAMs' 10% derate of the block's own
  timing is not in them, and the level above applies its own derate to the whole arc.
- The checks at the inputs are single values, taken with an ideal edge at the port. A slow edge
  into the block, from a weak driver or a long net inside, is not in them.
- The clock-to-output arcs carry the late delay only, so hold at the outputs is read from the
  late delay.

``make check-views`` reads the views back as the level above would and fails when any check
fails:

- the GDS must be byte for byte the file that the sign-off configuration names,
- every port of the netlist must be a pin of the LEF, with its direction and on the outline,
  ``vccd1`` and ``vssd1`` must be supply pins on met5, and met1 to met5 must be obstructed,
- the power netlist must have the same ports and the two supplies,
- for each mode and corner, OpenROAD reads the technology and cell LEF, the block's LEF and
  Liberty and a wrapper that connects every port, and times the block as a black box with the
  view's SDC. Every Liberty pin must be a netlist port, the SDC must read without a warning, and
  every port that the sign-off configuration gives a budget must meet it at setup and hold.
  The budgets are then applied again from the configuration in place of the SDC's port delays,
  and each port's slack must not change, which shows that the SDC states the specification's
  budgets.

On R6's views the check passes all 43 items. The worst setup slack is +0.050 ns at
``scan_in[6]`` at ss in ``func``, where the block's own sign-off reads -1.146 ns on the same
port. Read from the two reports, about 0.75 ns of the difference is the 5% derate: flat sign-off
takes the port's reference clock path late (7.605 ns of mean insertion becomes 7.985 ns) and
the 7.44 ns of data path late, while the model and the view's SDC carry no derate. The rest has
not been traced. The worst hold slack is +0.225 ns at
``pix_ready`` at ff. On R5's views it had passed 41, missing hold on ``scan_in`` in ``shift`` at
tt and ff, and on R3's views 42, failing on ``enc_tready`` at ss in ``func``, which is now
buffered at its pin. It also failed as intended on each of these copies
of the views: a LEF without the ``pix_valid`` pin, a Liberty whose ``pix_valid`` setup check was
raised by 10 ns, a GDS with one byte changed, an SDC with a misspelt port, an SDC with 4.0 ns in
place of the 5.3 ns budget of ``pix_data`` and ``pix_valid``, and a missing Liberty file. The
kit's DRC deck is run on the GDS by the sign-off run, and not by this check.

Pins
----

Signal pins are on met3 on the west edge and on met2 on the north and south edges, at least two
tracks apart, and no pin is on the east edge. The floorplan holds the ``pix_*`` pins to the
middle 400 um of the north edge, above the rectangle buffers and the hash table, and the
``enc_*`` pins to the middle 500 um of the south edge, beside the output stage. The abstract's
obstructions cover every layer from the west edge to x = 4,732.78 um. The 10.88 um of core
margin beyond hold no shapes and are left open. The tables below are written from the final
database by ``scripts/pin_table.py``::

   openroad -python -exit scripts/pin_table.py --odb build/caledonia_enc/final.odb --run RUN

.. pin tables begin
.. Generated by scripts/pin_table.py from final.odb of run R6; rerun it
   rather than edit the tables.

Die 4743.66 x 1202.24 um, origin at the south-west corner. Positions are pin centres in um,
along y on the west edge and along x on the north and south edges, from run R6.

West edge, 22 pins, in order of position

=====  ===============  =========  =====  ========  =============
Order  Port             Direction  Layer  Position  Shape (um)
=====  ===============  =========  =====  ========  =============
1      ``scan_out[0]``  output     met3   593.300   0.800 x 0.300
2      ``scan_out[7]``  output     met3   594.660   0.800 x 0.300
3      ``scan_en``      input      met3   596.020   0.800 x 0.300
4      ``scan_out[5]``  output     met3   597.380   0.800 x 0.300
5      ``scan_out[3]``  output     met3   598.740   0.800 x 0.300
6      ``test_mode``    input      met3   600.100   0.800 x 0.300
7      ``out_clk``      input      met3   601.460   0.800 x 0.300
8      ``out_rst_n``    input      met3   602.820   0.800 x 0.300
9      ``scan_out[1]``  output     met3   604.180   0.800 x 0.300
10     ``scan_out[6]``  output     met3   605.540   0.800 x 0.300
11     ``scan_out[2]``  output     met3   606.900   0.800 x 0.300
12     ``scan_out[4]``  output     met3   608.260   0.800 x 0.300
13     ``core_rst_n``   input      met3   609.620   0.800 x 0.300
14     ``core_clk``     input      met3   1089.700  0.800 x 0.300
15     ``scan_in[7]``   input      met3   1190.340  0.800 x 0.300
16     ``scan_in[6]``   input      met3   1191.700  0.800 x 0.300
17     ``scan_in[5]``   input      met3   1193.060  0.800 x 0.300
18     ``scan_in[4]``   input      met3   1194.420  0.800 x 0.300
19     ``scan_in[3]``   input      met3   1195.780  0.800 x 0.300
20     ``scan_in[2]``   input      met3   1197.140  0.800 x 0.300
21     ``scan_in[1]``   input      met3   1198.500  0.800 x 0.300
22     ``scan_in[0]``   input      met3   1199.860  0.800 x 0.300
=====  ===============  =========  =====  ========  =============

North edge, 34 pins, in order of position

=====  ================  =========  =====  ========  =============
Order  Port              Direction  Layer  Position  Shape (um)
=====  ================  =========  =====  ========  =============
1      ``pix_data[2]``   input      met2   2356.810  0.140 x 0.485
2      ``pix_data[11]``  input      met2   2357.730  0.140 x 0.485
3      ``pix_data[25]``  input      met2   2358.650  0.140 x 0.485
4      ``pix_data[12]``  input      met2   2359.570  0.140 x 0.485
5      ``pix_data[31]``  input      met2   2360.490  0.140 x 0.485
6      ``pix_data[23]``  input      met2   2361.410  0.140 x 0.485
7      ``pix_data[18]``  input      met2   2362.330  0.140 x 0.485
8      ``pix_data[13]``  input      met2   2363.250  0.140 x 0.485
9      ``pix_valid``     input      met2   2364.170  0.140 x 0.485
10     ``pix_data[7]``   input      met2   2365.090  0.140 x 0.485
11     ``pix_data[3]``   input      met2   2366.010  0.140 x 0.485
12     ``pix_data[29]``  input      met2   2366.930  0.140 x 0.485
13     ``pix_data[15]``  input      met2   2367.850  0.140 x 0.485
14     ``pix_data[21]``  input      met2   2368.770  0.140 x 0.485
15     ``pix_ready``     output     met2   2369.690  0.140 x 0.485
16     ``pix_data[14]``  input      met2   2370.610  0.140 x 0.485
17     ``pix_data[10]``  input      met2   2371.530  0.140 x 0.485
18     ``pix_data[22]``  input      met2   2372.450  0.140 x 0.485
19     ``pix_data[24]``  input      met2   2373.370  0.140 x 0.485
20     ``pix_data[4]``   input      met2   2374.290  0.140 x 0.485
21     ``pix_data[30]``  input      met2   2375.210  0.140 x 0.485
22     ``pix_data[16]``  input      met2   2376.130  0.140 x 0.485
23     ``pix_data[17]``  input      met2   2377.050  0.140 x 0.485
24     ``pix_data[19]``  input      met2   2377.970  0.140 x 0.485
25     ``pix_data[1]``   input      met2   2378.890  0.140 x 0.485
26     ``pix_data[20]``  input      met2   2379.810  0.140 x 0.485
27     ``pix_data[8]``   input      met2   2380.730  0.140 x 0.485
28     ``pix_data[6]``   input      met2   2381.650  0.140 x 0.485
29     ``pix_data[26]``  input      met2   2382.570  0.140 x 0.485
30     ``pix_data[27]``  input      met2   2383.490  0.140 x 0.485
31     ``pix_data[28]``  input      met2   2384.410  0.140 x 0.485
32     ``pix_data[5]``   input      met2   2385.330  0.140 x 0.485
33     ``pix_data[9]``   input      met2   2386.250  0.140 x 0.485
34     ``pix_data[0]``   input      met2   2387.170  0.140 x 0.485
=====  ================  =========  =====  ========  =============

South edge, 76 pins, in order of position

=====  =================  =========  =====  ========  =============
Order  Port               Direction  Layer  Position  Shape (um)
=====  =================  =========  =====  ========  =============
1      ``enc_tkeep[2]``   output     met2   2337.490  0.140 x 0.485
2      ``enc_tdata[7]``   output     met2   2338.410  0.140 x 0.485
3      ``enc_tkeep[4]``   output     met2   2339.330  0.140 x 0.485
4      ``enc_tdata[61]``  output     met2   2340.250  0.140 x 0.485
5      ``enc_tdata[58]``  output     met2   2341.170  0.140 x 0.485
6      ``enc_tready``     input      met2   2342.090  0.140 x 0.485
7      ``enc_tdata[57]``  output     met2   2343.010  0.140 x 0.485
8      ``enc_tdata[4]``   output     met2   2343.930  0.140 x 0.485
9      ``enc_tdata[62]``  output     met2   2344.850  0.140 x 0.485
10     ``enc_tdata[46]``  output     met2   2345.770  0.140 x 0.485
11     ``enc_tdata[54]``  output     met2   2346.690  0.140 x 0.485
12     ``enc_tuser``      output     met2   2347.610  0.140 x 0.485
13     ``enc_tdata[42]``  output     met2   2348.530  0.140 x 0.485
14     ``enc_tdata[3]``   output     met2   2349.450  0.140 x 0.485
15     ``enc_tdata[8]``   output     met2   2350.370  0.140 x 0.485
16     ``enc_tdata[37]``  output     met2   2351.290  0.140 x 0.485
17     ``enc_tdata[44]``  output     met2   2352.210  0.140 x 0.485
18     ``enc_tdata[35]``  output     met2   2353.130  0.140 x 0.485
19     ``enc_tdata[33]``  output     met2   2354.050  0.140 x 0.485
20     ``enc_tkeep[1]``   output     met2   2354.970  0.140 x 0.485
21     ``enc_tdata[47]``  output     met2   2355.890  0.140 x 0.485
22     ``enc_tdata[40]``  output     met2   2356.810  0.140 x 0.485
23     ``enc_tdata[60]``  output     met2   2357.730  0.140 x 0.485
24     ``enc_tdata[28]``  output     met2   2358.650  0.140 x 0.485
25     ``enc_tkeep[6]``   output     met2   2359.570  0.140 x 0.485
26     ``enc_tdata[32]``  output     met2   2360.490  0.140 x 0.485
27     ``enc_tdata[24]``  output     met2   2361.410  0.140 x 0.485
28     ``enc_tdata[50]``  output     met2   2362.330  0.140 x 0.485
29     ``enc_tdata[21]``  output     met2   2363.250  0.140 x 0.485
30     ``enc_tdata[39]``  output     met2   2364.170  0.140 x 0.485
31     ``enc_tdata[19]``  output     met2   2365.090  0.140 x 0.485
32     ``enc_tdata[53]``  output     met2   2366.010  0.140 x 0.485
33     ``enc_tdata[17]``  output     met2   2366.930  0.140 x 0.485
34     ``enc_tdata[15]``  output     met2   2367.850  0.140 x 0.485
35     ``enc_tdata[59]``  output     met2   2368.770  0.140 x 0.485
36     ``enc_tdata[20]``  output     met2   2369.690  0.140 x 0.485
37     ``enc_tdata[11]``  output     met2   2370.610  0.140 x 0.485
38     ``enc_tdata[10]``  output     met2   2371.530  0.140 x 0.485
39     ``enc_tdata[12]``  output     met2   2372.450  0.140 x 0.485
40     ``enc_tdata[16]``  output     met2   2373.370  0.140 x 0.485
41     ``enc_tdata[1]``   output     met2   2374.290  0.140 x 0.485
42     ``enc_tdata[23]``  output     met2   2375.210  0.140 x 0.485
43     ``enc_tlast``      output     met2   2376.130  0.140 x 0.485
44     ``enc_tdata[30]``  output     met2   2377.050  0.140 x 0.485
45     ``enc_tdata[34]``  output     met2   2377.970  0.140 x 0.485
46     ``enc_tdata[38]``  output     met2   2378.890  0.140 x 0.485
47     ``enc_tdata[41]``  output     met2   2379.810  0.140 x 0.485
48     ``enc_tdata[29]``  output     met2   2380.730  0.140 x 0.485
49     ``enc_tdata[49]``  output     met2   2381.650  0.140 x 0.485
50     ``enc_tdata[52]``  output     met2   2382.570  0.140 x 0.485
51     ``enc_tdata[56]``  output     met2   2383.490  0.140 x 0.485
52     ``enc_tdata[5]``   output     met2   2384.410  0.140 x 0.485
53     ``enc_tdata[63]``  output     met2   2385.330  0.140 x 0.485
54     ``enc_tdata[9]``   output     met2   2386.250  0.140 x 0.485
55     ``enc_tkeep[3]``   output     met2   2387.170  0.140 x 0.485
56     ``enc_tkeep[7]``   output     met2   2388.090  0.140 x 0.485
57     ``enc_tvalid``     output     met2   2389.010  0.140 x 0.485
58     ``enc_tdata[13]``  output     met2   2389.930  0.140 x 0.485
59     ``enc_tdata[18]``  output     met2   2390.850  0.140 x 0.485
60     ``enc_tdata[22]``  output     met2   2391.770  0.140 x 0.485
61     ``enc_tdata[27]``  output     met2   2392.690  0.140 x 0.485
62     ``enc_tdata[31]``  output     met2   2393.610  0.140 x 0.485
63     ``enc_tdata[2]``   output     met2   2394.530  0.140 x 0.485
64     ``enc_tdata[45]``  output     met2   2395.450  0.140 x 0.485
65     ``enc_tdata[55]``  output     met2   2396.370  0.140 x 0.485
66     ``enc_tdata[6]``   output     met2   2397.290  0.140 x 0.485
67     ``enc_tkeep[0]``   output     met2   2398.210  0.140 x 0.485
68     ``enc_tdata[14]``  output     met2   2399.130  0.140 x 0.485
69     ``enc_tdata[25]``  output     met2   2400.050  0.140 x 0.485
70     ``enc_tdata[36]``  output     met2   2400.970  0.140 x 0.485
71     ``enc_tdata[48]``  output     met2   2401.890  0.140 x 0.485
72     ``enc_tkeep[5]``   output     met2   2402.810  0.140 x 0.485
73     ``enc_tdata[26]``  output     met2   2403.730  0.140 x 0.485
74     ``enc_tdata[51]``  output     met2   2404.650  0.140 x 0.485
75     ``enc_tdata[43]``  output     met2   2405.570  0.140 x 0.485
76     ``enc_tdata[0]``   output     met2   2406.490  0.140 x 0.485
=====  =================  =========  =====  ========  =============

Supply pins

=========  ======  =====  ==========  =====  =====  ================  ================
Net        Use     Layer  Straps      Width  Pitch  Centres in y      Extent in x
=========  ======  =====  ==========  =====  =====  ================  ================
``vssd1``  ground  met5   18          5.40   68.00  13.60 to 1169.60  11.04 to 4732.48
``vccd1``  power   met5   18 (1 cut)  5.40   68.00  25.50 to 1135.60  11.04 to 4732.48
=========  ======  =====  ==========  =====  =====  ================  ================

The vccd1 strap centred at y = 25.50 um lies off that pitch and is cut into 4 pieces from x =
51.64 to 4690.04 um.

.. pin tables end

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``, and no other supply or well pin. Inside,
the grid has met1 rails along the rows, met4 and met5 straps, and met5 straps across each SRAM
that drop onto its met4 supply pins. The met5 straps are the block's supply pins and run the
whole width of the core. Because met5 is the top metal of the kit, nothing can drop onto them
from above. The level above connects by laying its own met5 straps over them, on the same
centres and of the same width, or by meeting their ends.

The tables above are R6's, on the grid that the design plan derives in its Power grid section:
met4 straps of 1.6 um at 55.2 um and met5 straps of 5.4 um at 68.0 um. That derivation leaves
the block 24 mV of each rail's 48 mV and assumes that the level above feeds both the west and
the east end of every met5 strap. Fed from one end only, the drop along met5 is four times
larger. One ``vccd1`` strap near the south edge is cut where it crosses the windows, as the
note under the table says.

On the ``workload`` run of the testbench, sign-off gave these figures at tt:

==============================  ==================  ==================  ===========================
Figure                          R6                  R3                  Note
==============================  ==================  ==================  ===========================
Power                           99.86 mW            96.08 mW            estimate, on the SRAMs'
                                                                        typical Liberty
SRAMs                           49.30 mW            49.33 mW            estimate, part of the power
Clock network                   23.71 mW            20.31 mW            part of the power
Sequential cells                20.78 mW            20.28 mW            part of the power
Combinational cells             6.08 mW             6.16 mW             part of the power
Leakage                         0.12 mW             0.12 mW             included in the parts
Static IR drop, ``vccd1``       0.063% (1.13 mV)    0.044% (0.79 mV)    estimate, with the
                                                                        specification's 5 mW for
                                                                        each SRAM
Static IR drop, ``vssd1``       0.055% (1.00 mV)    0.040%              estimate, as for ``vccd1``
==============================  ==================  ==================  ===========================

The drop was computed with the block fed at its met5 supply pins (R5 and R6: 21 shapes of ``vccd1`` and
18 of ``vssd1``), so it is the block's own share. The drop of the level above's grid up to those straps adds to it, and the two together
must stay within the chip's limit. The specification's limit for this block is 3% on each rail.

Clocks
------

=============  ===========================  ===========  ===================================
Clock          Period                       Duty cycle   Relation
=============  ===========================  ===========  ===================================
``core_clk``   13.333 ns (75 MHz)           45% to 55%   asynchronous to ``out_clk``
``out_clk``    16.0 ns (62.5 MHz)           free         asynchronous to ``core_clk``
both, shift    50 ns (20 MHz)               free         one phase, from the tester
=============  ===========================  ===========  ===================================

The setup uncertainty is 0.40 ns on ``core_clk`` and 0.48 ns on ``out_clk`` (0.40 ns in shift),
and the hold uncertainty 0.05 ns. The duty cycle of ``core_clk`` must stay between 45% and 55%
at the block's pin, after the level above's tree. The block is timed with the falling edge at
7.333 ns, the latest that the range allows, because the window SRAMs give their read data after
the falling edge and the match loop ends at the next rising edge, so the shortest low phase
binds. The only paths between the functional clocks are the output FIFO's pointers and the reset
handshake's request, echo and ``read_held`` bits through ``sync_2ff``, and the FIFO words that the
pointers qualify, each held to one core period, so the level above must not time the two clocks as
synchronous. In shift the tester runs both clocks in phase, and paths between them are timed.

Each clock has its own tree inside the block. The insertion from the clock pin to the
registers is given as the mean over all registers, which the port budgets count from, and as the
range of the timing model's clock tree path (rising edge), both with an ideal edge at the pin:

==============  ===============  ===============  ===============  ===============
Corner          ``core_clk``     ``core_clk``     ``out_clk``      ``out_clk``
                mean (ns)        range (ns)       mean (ns)        range (ns)
==============  ===============  ===============  ===============  ===============
ss_100C_1v60    6.887            6.264 to 7.287   2.878            2.625 to 4.259
tt_025C_1v80    3.829            3.475 to 4.085   1.637            1.471 to 2.575
ff_n40C_1v95    2.482            2.261 to 2.656   1.076            0.959 to 1.744
==============  ===============  ===============  ===============  ===============

The insertion of ``core_clk`` is deep because one tree reaches about 14,700 registers across the
whole block, and the wide range of ``out_clk`` comes from the dirty route (1.381 ns of port skew
in sign-off). The level above balances its registers at the ports against the mean arrival
inside, not against the clock pin.

Resets
------

Each domain has an active-low reset pin, asserted asynchronously and released through
``reset_sync`` two cycles of its clock after the pin rises. Both resets reach both domains, but
each domain sees the other's reset only through a synchronized handshake, at its own clock
edges. ``core_rst_n`` empties the FIFO's read side in the ``out_clk`` domain within one
``core_clk`` cycle and four ``out_clk`` cycles, counted from the end of a handshake under way if
there is one, and ``out_rst_n`` resets the core's data path in the ``core_clk`` domain within four
``core_clk`` cycles. Until then the other domain's port goes
on as before, so ``pix_ready`` still falls only at a ``core_clk`` edge, and a word taken while
it is high is counted by the parser. The data path leaves reset once both sides of the FIFO have
been cleared, so the level above must keep both clocks running through a reset of either domain
until ``pix_ready`` has risen again. At power-up both resets must be asserted, with
``out_rst_n`` spanning three rising edges of ``core_clk``, since the handshake takes its first
state from the output reset. In test mode the synchronizers are bypassed and each pin acts on
the registers of both domains directly, so a reset ends at the pin's release.

=============================  ====================================================================
Reset                          Outcome
=============================  ====================================================================
``core_rst_n`` alone           every core register is reset (the reset handshake's state and the
                               FIFO's write pointer are cleared by the handshake), configuration
                               returns to its reset values, every stream has a reset waiting, and
                               every rectangle not wholly sent when the FIFO's read side is
                               emptied is lost with it
``out_rst_n`` alone            the output side and the core's data path are reset, so every
                               stream has a reset waiting and every rectangle not yet sent is lost.
                               The input parser and configuration keep their state
both                           as for ``core_rst_n``, with the output side reset as well. A packet
                               open at the time ends with the abort marker or is dropped without
                               one, whichever reset reaches the output stage first
=============================  ====================================================================

No beat ends a packet that ``out_rst_n`` cuts, so the packet engine must be reset with
``out_rst_n`` and drop its partial packet.

What each port does during a reset and right after it:

=================  ==================================================================================
Port               During and after a reset
=================  ==================================================================================
``pix_ready``      low while the core or the data path is in reset. It rises within fourteen
                   ``out_clk`` cycles and eighteen ``core_clk`` cycles, counted together, of the end
                   of the later reset. After a core reset the first word accepted is read as a
                   header. After an
                   output reset the parser goes on counting the rectangle or configuration packet
                   in progress, drops its pixels and keeps its register writes
``enc_tvalid``     low while the output side is in reset. After a core reset alone, beats that the
                   FIFO holds go on for up to one ``core_clk`` cycle and four ``out_clk`` cycles,
                   a beat offered by then stays
                   offered until it is taken, and an open packet is ended by one more beat with
                   ``enc_tlast`` = 1, ``enc_tuser`` = 1 and ``enc_tkeep`` = 0
``enc_tlast``,     known from the end of a reset, as are ``pix_ready`` and ``enc_tvalid`` (the
``enc_tkeep``,     four-state check on the routed netlist of R3), and meaningful only with
``enc_tuser``      ``enc_tvalid``
``enc_tdata``      meaningful only with ``enc_tvalid``, and not checked for unknown values
``scan_out``       undefined in functional operation
=================  ==================================================================================

The first rectangle whose header is accepted after ``pix_ready`` has risen is encoded normally,
with a zlib header on its stream, unless ``out_rst_n`` has been asserted again before its header
is accepted.

Abort marker
~~~~~~~~~~~~

A beat with ``enc_tlast`` = 1 and ``enc_tuser`` = 1 ends a packet that a core reset cut short.
It carries no data (``enc_tkeep`` = 0, with ``enc_tdata`` zero), so that the packet engine can
drop the whole packet. Every packet that ends normally has ``enc_tuser`` = 0 on its last beat,
and ``enc_tuser`` is meaningful only with ``enc_tlast``. No beat of a lost rectangle follows the marker.

Scan
----

The block has full scan in eight chains, stitched by placement, with one ``scan_in`` and one
``scan_out`` bit for each chain. Every clock gate is a ``sky130_fd_sc_hd__sdlclkp`` whose test
enable is ``scan_en``, so every gate is open during shift.

==========  ======  ========================================================================
Chain       Length  Registers
==========  ======  ========================================================================
0 to 2      1,888   ``core_clk``
3 to 6      1,887   ``core_clk``
7           1,887   the ``out_clk`` registers first, then the lockup latch, then ``core_clk``
==========  ======  ========================================================================

The chain lengths are those of the stitch report of R6, 15,099 scan flops in all. A lockup
latch (``scan_lockup_7``, a ``sky130_fd_sc_hd__dlxtn``) between the two parts of chain 7 lets it
shift across the two clock trees without a hold race, and adds no shift cycle, so it is not
counted in the length. On the final netlist of R6 all eight chains shifted 256 bits back out
after exactly their length.

=============  =============  ===========  ==========================================================
Mode           ``test_mode``  ``scan_en``  Notes
=============  =============  ===========  ==========================================================
functional     0              0            ``scan_in`` held static, ``scan_out`` ignored
shift          1              1            both clocks at 20 MHz in phase, both resets held high
capture        1              0            not a signed-off mode, so it has no timing view
=============  =============  ===========  ==========================================================

``test_mode`` and ``scan_en`` are static in each mode and reach many registers, so they have no
timing budget. ``test_mode`` may change only while both resets are asserted. In test mode the
reset synchronizers are bypassed, which is why the reset pins must stay high during shift.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's registers, not
from the clock pin. The level above gets the time left of the period: an input budget of 5.3 ns
means that the data must be settled at the block's pin 5.3 ns after the clock edge reaches the
registers inside, and an output budget of 5.3 ns means that the level above has 5.3 ns from the
pin to its capturing register. Inputs are driven by a ``sky130_fd_sc_hd__buf_2`` and outputs
carry 20 fF.

======================================  =========  ==========  ============  ============
Ports                                   Clock      Mode        Input (ns)    Output (ns)
======================================  =========  ==========  ============  ============
``pix_data``, ``pix_valid``,            core_clk   both        5.3           5.3
``pix_ready``
``enc_tready``, ``enc_t*`` outputs      out_clk    both        6.4           6.4
``scan_in[0]`` to ``scan_in[6]``,       core_clk   func        5.3           5.3
``scan_out``
``scan_in[0]`` to ``scan_in[6]``,       core_clk   shift       15.0          15.0
``scan_out``
``scan_in[7]``                          out_clk    func        5.3
``scan_in[7]``                          out_clk    shift       15.0
======================================  =========  ==========  ============  ============

Each minimum is 0 ns: an input may change as soon as the clock reaches the registers, and the
level above may need an output held until that moment, but no longer. The functional ports keep
their budgets in shift, since their registers still shift and launch onto them. The reset pins
have no budget. Each is bounded to one core period from the pin to the registers, and hold is
not checked.

The view's SDC states the budgets on virtual clocks (``core_clk_registers``,
``out_clk_registers``) whose latency is the mean insertion of the table above at that corner.
The clocks at the ports must be propagated, because the model's arcs count from the clock pin.
With an ideal clock the timer would take the model's clock tree delay off the clock at the pin.
``make check-views`` on the views of R3 gave:

======  ==============  ==========================  ==========================
Mode    Corner          Worst setup slack (ns)      Worst hold slack (ns)
======  ==============  ==========================  ==========================
func    ss_100C_1v60    -3.067 at ``enc_tready``    +0.490 at ``enc_tdata[42]``
func    tt_025C_1v80    +1.987 at ``enc_tready``    +0.196 at ``enc_tdata[42]``
func    ff_n40C_1v95    +4.520 at ``enc_tready``    +0.101 at ``enc_tdata[42]``
shift   ss_100C_1v60    +26.485 at ``scan_out[6]``  +0.490 at ``enc_tdata[42]``
shift   tt_025C_1v80    +30.229 at ``scan_out[6]``  +0.196 at ``enc_tdata[42]``
shift   ff_n40C_1v95    +31.815 at ``scan_out[6]``  +0.101 at ``enc_tdata[42]``
======  ==============  ==========================  ==========================

The check fails at ss on ``enc_tready``, the port that also misses in the block's own sign-off.
In both modes ``scan_in[7]`` is timed against ``out_clk``, because chain 7 starts on an
``out_clk`` register, and the other scan inputs and every ``scan_out`` against ``core_clk``,
since every chain ends on a ``core_clk`` register. Until 835bfbb the shift SDC timed every scan
port against both clocks. In shift both clocks leave the tester together, and the out_clk
reference asked the paths from ``scan_in[0]`` to ``scan_in[6]`` for about 3 ns of hold delay
into core_clk registers, which then missed their functional setup budget (run R6).

The black box differs from the block's own flat timing in sign-off. On ``pix_ready``,
``enc_tvalid`` and ``enc_tdata[42]`` it reads 0.10 to 0.45 ns less setup slack and up to 0.27 ns
less hold slack, because the 5% derate falls on the whole model arc, insertion included, where
flat timing removes the clock path that launch and capture share. On ``enc_tready`` it reads
more setup slack, -3.067 against -4.697 ns at ss and +1.987 against +1.371 ns at tt, because the
model's check does not see the slow edge (6.1 ns at ss) that the dirty route gives the port's
813 fF net. Flat timing with the netlist and SPEF of the views is the reference wherever the two
differ.

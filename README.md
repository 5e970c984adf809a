# caledonia-enc

caledonia_enc is the Tight encoder of our KVM-over-IP controller. It takes rectangles of 24-bit
pixels from the frame reader on a 32-bit valid/ready stream at 75 MHz, counts their colors
through a hash table, picks fill, bitmap, indexed palette, gradient or copy, compresses the
filtered data on four deflate engines with fixed Huffman codes, and sends each rectangle as one
packet on a 64-bit AXI4-Stream at 62.5 MHz. It is one flat sky130hd level with seven SRAM
macros, built with our own Yosys and OpenROAD flow.

![Placed layout, run P34](runs/placed_p34.png)

The block is not signed off, and no release has been made. The figures below come from
several flows. The last full pass to a sign-off verdict, R3, ran the flow of baf2601 and ended
in SIGNOFF FAIL with 19 checks passed, on a dirty route from a global route that did not close
(40,782 of overflow). Since then the palette has moved to the north-west corner with a read by
groups, the floorplan's north strip and window lift and the power grid have been sized from
their arithmetic, the clock trees are built from own trunks, and placement runs in routability
mode. With that placement (P32) and its tree (C8) the global route ended with 430 of overflow,
nearly all of it in the palette's corner (G11). The flow of 609e059 spreads the palette over
its region, and its global route with the clock tree ends without overflow. With the stage of
d20f1c6 (G15) the route passes with setup +0.569 ns against its 0.40 ns margin, but hold
misses by 0.210 ns at ff and the antenna diodes leave slew misses, so the stage's order of
repairs is the next fix. Everything after global route is still open: the
detailed route, the ECO stage, antenna repair, DRC, LVS, timing on extracted parasitics and the two correlation figures. `runs/README.rst` holds the runs, and
`signoff/pending` the open items.

## Targets

Figures name their commit and run (`runs/README.rst`). R3 is the flow of baf2601; P34, C9 and
G13 are the flow of 609e059, and G15 is C9 routed by the global-route stage of d20f1c6; G11 is the global route of the previous placement (878e0c8 placed in
routability mode, tree C8). No detailed route or sign-off of these flows is recorded yet.

| Target | Statement of work | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at ss 100C 1.60 V | 13.333 ns, WNS >= 0 | +1.368 ns at placement, +1.672 ns after the tree, +0.569 ns on the global route; in sign-off of R3's dirty route -0.567 ns | 609e059 P34, C9; d20f1c6 G15; baf2601 R3 |
| Output clock, setup at ss | 16.0 ns, WNS >= 0 | +4.355 ns at placement, +4.057 ns after the tree; in sign-off of R3's dirty route -4.697 ns (`enc_tready` into `enc_out`, driven from the pin, now buffered there) | 609e059 P34, C9; baf2601 R3 |
| Hold at ff -40C 1.95 V | >= 0 | +0.050 ns after the tree; -0.210 ns on the global route, whose second route and diodes came after its hold repair (open); in sign-off of R3 -0.325 ns | 609e059 C9; d20f1c6 G15; baf2601 R3 |
| Engine rate (bytes per 1,000 offered cycles) | >= 1000 | 1000, resolution 1, measured from the ports | 9a2e650, bench run `workload` in the function checks; baf2601 R3 |
| Two rectangles compressing at once | yes | yes, 19 overlapping pairs | 9a2e650, bench run `workload` |
| Core clock skew at ss | port registers within 500 ps of the mean | 0.211 ns over all 14,922 registers, 6.90 ns mean insertion, after the tree; 0.855 ns on the closed global route (open) | 609e059 C9; d20f1c6 G15 |
| Output clock skew at ss | port registers within 500 ps of the mean | 0.185 ns over all 178 registers, 2.92 ns mean insertion, after the tree (R3's dirty route: 1.381 ns) | 609e059 C9; baf2601 R3 |
| Global route | no overflow | 0 with the clock tree, after repair and a second full route (G15); 0 on the placed block (trial T34); 430 on the previous placement (G11), 986 before routability placement (G7) and 40,782 in R3's flow (G5) | d20f1c6 G15 on 609e059's C9; 609e059 T34; 878e0c8 G11; c55631f G7; baf2601 G5 |
| Detailed route | no violations | open on fb20196; R3: 177,291 after three router iterations on a dirty global route | baf2601 R3 |
| Starting utilization | 46% | 46.2% on the frozen core of 4,721.90 x 1,180.48 um (die 4,743.66 x 1,202.24 um) | 609e059 P34 |
| Placed cells | about 38,000 (statement of work); about 95,000, within 10%, in the corrected plan and the specification's limits | 98,149 placed (93,123 synthesized, HASH_HEADS 32); R3 99,670 routed | fb20196 P31; baf2601 R3 |
| Scan chains | 8 | 8 stitched, 1,887 and 1,888 registers; all 8 shift on R3's routed netlist | fb20196 P31; baf2601 R3 |
| Four-state outputs after reset | none unknown | none, on R3's routed netlist | baf2601 R3, `scripts/xcheck.py` |
| Line and branch coverage | 90% | 99.6% of lines, 99.2% of branches | 9a2e650, function checks |
| Static IR drop | within 3% per rail | 0.044% on vccd1, 0.040% on vssd1 at 96.08 mW (sign-off of R3, fed along the met5 pins); flow estimate 0.97% with both strap ends fed, on the new grid; estimates on the SRAMs' stated power | baf2601 R3; 4f27b06 on R3's tree |
| Correlation, estimated against extracted delay | 10% on 95% of nets over 100 um | 9.5% of 16,996 nets at global route, on R3's dirty route (no fit) | baf2601 R3 |
| Correlation, global-route against sign-off slack | 0.4 ns on the 1,000 worst endpoints | 213 of 1,000 (median +0.694 ns), on R3's dirty route | baf2601 G5 against R3 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the interface specification, the design plan (with the correlation note in its section Stage margins and correlation), the design review, the verification plan, the integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model tests and the generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the technology set-up in `flow/tech/` |
| `scripts/` | the floorplan and scan check, the scan shift simulation, the four-state reset check, the congestion map, the channel counts, the RC fit, the slack correlation, the targets that signoff does not measure, the check of the hand-off views and the pin tables of the integration notes |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table, run records and layout pictures |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, Verilator 5, Magic (for the SRAMs' antenna areas), Python 3.11
and the sky130A kit in `$PDK_ROOT`.
The flow copies nothing from the kit into the repository.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/caledonia_enc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (with the scan chains), `signoff run --early` on the placed database
and the floorplan and scan check. `make place` runs the flow alone, and `make cts groute droute eco
finish gds views` goes on to the clock tree, routing, the ECO stage (repair on sign-off's
extraction of the route, with incremental routing), GDS and the hand-off views. Every stage
reruns when the content of its inputs changes.

`make -j 3 signoff` builds to GDS and the views, then runs the whole sign-off in every mode
and corner and the project's own checks: the scan shift simulation and the four-state reset
check on the final netlist, the check of the hand-off views (`make check-views` alone: LEF,
Liberty and SDC read back into OpenROAD and the block timed as a black box against its port
budgets at each corner and mode, and the GDS compared with the file that sign-off judges),
`scripts/targets.tcl` for the targets that signoff does not measure
(utilization, placed cells, insertion delay and skew), and the two correlation figures. The
checks that need only the layout run beside the sign-off run. Each writes a verdict to
`build/caledonia_enc/own/`, the verdicts are gathered in `verdicts.txt`, and the target fails
if any fails. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make trial-groute` routes
the placed database globally, to judge a placement change in about ten minutes. `make rc-fit`
refits `flow/rc_table.tcl` to OpenRCX extraction of the routed block.

A dirty pass reaches the later stages with limits on make's command line, as in runs G4 to R3:

    make -j 3 signoff ROUTE_OVERFLOW_LIMIT=10000000 ROUTE_ITERATIONS=2 ANTENNA_ROUNDS=0 \
        ROUTE_DRC_LIMIT=100000000 ANTENNA_NET_LIMIT=10000000 ROUTE_THREADS=14 CHECK_THREADS=6

Detailed routing keeps its own thread count, so `THREADS` must not be given on the same
command line, where it would override `ROUTE_THREADS`.

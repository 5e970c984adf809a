# caledonia-enc

caledonia_enc is the Tight encoder of our KVM-over-IP controller. It takes rectangles of 24-bit
pixels from the frame reader on a 32-bit valid/ready stream at 75 MHz, counts their colors
through a hash table, picks fill, bitmap, indexed palette, gradient or copy, compresses the
filtered data on four deflate engines with fixed Huffman codes, and sends each rectangle as one
packet on a 64-bit AXI4-Stream at 62.5 MHz. It is one flat sky130hd level with seven SRAM
macros, built with our own Yosys and OpenROAD flow.

![Routed layout after the ECO stage, run E3b](runs/routed_e3b.png)

The block is not signed off, and no release has been made. The last full pass, R5, is the
flow of 0244076 from the clock tree C9 of 609e059 through the global route G15 to a clean
detailed route: 0 router violations and 0 antenna nets. Taken to sign-off without the ECO
stage, it ended in SIGNOFF FAIL with 21 checks passed, missing hold on scan paths (-0.137 ns at
ff in func, -0.666 ns at ss in shift), 4,055 slew limits and 76 port buffers. E3b took R5's
route through the ECO stage of 2c19e80, which buffers the outputs, repairs hold in both modes
and routes every net again. It ended in SIGNOFF FAIL with 25 checks passed: hold is met in func
at every corner and in shift but for 0.014 ns at tt, every port meets a buffer and the hand-off
views pass their check, but setup misses by 1.336 ns, 1,477 pins miss the slew limit and one
net breaks an antenna rule. Those three come from cells that the ECO stage itself added, and
3fd7400 and 7c398f7 change the stage for them, and 11690f3 raises the shift pass's hold
margin for tt, none of them yet run to sign-off. Routing, DRC with the
kit's deck, LVS, the clock trees and IR drop pass on both. The placed cells (106,554 against at
most 104,500) and both correlation figures miss. `runs/README.rst` holds the runs, and
`signoff/pending` the open items.

## Targets

Figures name their commit and run (`runs/README.rst`). E3b is R5's route through the ECO
stage of 2c19e80, finished and signed off; R5 is the detailed route of G15 by the flow of
0244076, finished and signed off without the ECO stage; G15 is the global route of the
tree C9 (609e059) by the stage of d20f1c6; R3 is the earlier dirty pass of baf2601.

| Target | Statement of work | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at ss 100C 1.60 V | 13.333 ns, WNS >= 0 | -1.336 ns in sign-off after the ECO, 15 endpoints behind the ECO's fanout buffers; open. +0.693 ns before the ECO, +0.569 ns on the global route | 2c19e80 E3b; 0244076 R5; d20f1c6 G15 |
| Output clock, setup at ss | 16.0 ns, WNS >= 0 | met in sign-off (+4.043 ns on the ECO stage's extraction of the same route) | 0244076 R5 |
| Hold at ff -40C 1.95 V (and at ss and tt) | >= 0 | met in func at ss, tt and ff; in shift met at ss and ff, -0.014 ns at tt (2 endpoints from `scan_in[0]`); open. Before the ECO -0.137 ns at ff in func, -0.666 ns at ss in shift | 2c19e80 E3b; 0244076 R5 |
| Engine rate (bytes per 1,000 offered cycles) | >= 1000 | 1000, resolution 1, measured from the ports | 9a2e650, bench run `workload` in the function checks; 0244076 R5 |
| Two rectangles compressing at once | yes | yes, 19 overlapping pairs | 9a2e650, bench run `workload`; 0244076 R5 |
| Core clock skew at ss | port registers within 500 ps of the mean | 0.306 ns over 50 port registers, mean insertion 7.590 ns (1.031 ns over all 14,922 registers, the palette's being late) | 2c19e80 E3b |
| Output clock skew at ss | port registers within 500 ps of the mean | 0.051 ns over 152 port registers, mean insertion 3.041 ns | 2c19e80 E3b |
| Global route | no overflow | 0 | d20f1c6 G15 |
| Detailed route | no violations | after the ECO 0 router violations and 1 antenna net (an ECO output buffer); routing, DRC (KLayout, kit deck, density not checked) and LVS pass; open. R5 before the ECO: 0 and 0, every check passed | 2c19e80 E3b; 0244076 R5 |
| Starting utilization | 46% | 46.2% on the frozen core of 4,721.90 x 1,180.48 um (die 4,743.66 x 1,202.24 um) | 2c19e80 E3b |
| Placed cells | about 38,000 (statement of work); about 95,000, within 10%, in the corrected plan and the specification's limits | 106,554 on the final database after the ECO, about 4,350 of them antenna diodes (98,149 at placement, P34); open | 2c19e80 E3b; 609e059 P34 |
| Scan chains | 8 | 8, each shifting 256 bits through on the final netlist | 2c19e80 E3b |
| Four-state outputs after reset | none unknown | none, on the final netlist | 2c19e80 E3b, `scripts/xcheck.py` |
| Line and branch coverage | 90% | 99.6% of lines, 99.2% of branches | 9a2e650, function checks |
| Static IR drop | within 3% per rail | 0.063% on vccd1, 0.055% on vssd1 at 99.88 mW; estimates on the SRAMs' stated power | 2c19e80 E3b |
| Correlation, estimated against extracted delay | 10% on 95% of nets over 100 um | 10.4% of 17,329 nets at global route with the platform's table, 12.0% with the fit on R5; open | 0244076 R5 |
| Correlation, global-route against sign-off slack | 0.4 ns on the 1,000 worst endpoints | 504 of 1,000 (global route G15 against R5's sign-off at ss, median +0.384 ns optimistic); 213 on R3's dirty route; open | 0244076 R5 on d20f1c6 G15; baf2601 R3 |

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
finish gds views` goes on to the clock tree, routing, the ECO stage (output port buffers and repair on
sign-off's extraction of the route, then every net routed again from the guides), GDS and the hand-off views. Every stage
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

# caledonia-enc

caledonia_enc is the Tight encoder of our KVM-over-IP controller. It takes rectangles of 24-bit
pixels from the frame reader on a 32-bit valid/ready stream at 75 MHz, counts their colors
through a hash table, picks fill, bitmap, indexed palette, gradient or copy, compresses the
filtered data on four deflate engines with fixed Huffman codes, and sends each rectangle as one
packet on a 64-bit AXI4-Stream at 62.5 MHz. It is one flat sky130hd level with seven SRAM
macros, built with our own Yosys and OpenROAD flow.

![Placed layout](runs/placed_p18.png)

The block is not signed off. The RTL is frozen at commit 59ce999. Its synthesis gives 92,371
cells, 670,938 um2 of cells and 1,897,943 um2 of macros, and at 46% utilization a core of
4,721.90 x 1,180.48 um (die 4,743.66 x 1,202.24 um), which is the outline for the
specification's limits. The palette is placed first in a region of its own under the hash
table (runs P18 and P20). With that placement the clock trees are built, but global routing
does not close (40,782 of overflow, runs G4 and G5), so the detailed route, GDS and sign-off
run that follow are a dirty pass. The last full pass, R3, ran the flow of baf2601 (bus ports
kept through synthesis) from an empty build folder and gave the same layout as R2. `make -j 3
signoff` on R3 ended in SIGNOFF FAIL with 19 checks passed. The gate-level bench, power and
IR drop now run and pass, and failed only on their old pending rows, which are removed. The
scan shift simulation and the four-state reset check passed on the routed netlist. The
results are in `runs/README.rst`, and the open items in `signoff/pending`.

## Targets

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at ss 100C 1.60 V | 13.333 ns, WNS >= 0 | +0.718 ns at placement, +1.326 ns after the tree and repair; -0.328 ns at global route with 40,782 of overflow; -0.567 ns in sign-off of the dirty route (formatter into the output FIFO) | baf2601, P20, C6, G5 and R3 (59ce999's P18, C5, G4 and R2 gave the same) |
| Output clock, setup at ss | 16.0 ns, WNS >= 0 | +3.455 ns after the tree; -2.749 ns at global route; -4.697 ns in sign-off of the dirty route (`enc_tready` into `enc_out`) | baf2601, C6, G5 and R3 |
| Hold at ff -40C 1.95 V | >= 0 | +0.051 ns after the tree and hold repair; -0.583 ns at global route; -0.325 ns in sign-off of the dirty route (in `enc_out`), -0.750 ns at ss | baf2601, C6, G5 and R3 |
| Engine rate (bytes per 1,000 offered cycles) | >= 1000 | 1000, resolution 1, measured from the ports | baf2601, bench run `workload` in the sign-off of R3 |
| Two rectangles compressing at once | yes | yes, 19 overlapping pairs | baf2601, bench run `workload` in the sign-off of R3 |
| Core clock skew at ss | port registers within 500 ps of the mean | 0.269 ns over all 14,734 registers, 6.52 ns mean insertion, after the tree; in sign-off of the dirty route the 50 port registers lie within 0.309 ns of the mean (met), and all registers spread over 1.023 ns | baf2601, C6 and R3 |
| Output clock skew at ss | port registers within 500 ps of the mean | 0.518 ns over all 178 registers, 2.78 ns mean insertion, after the tree; port registers 1.381 ns from the mean in sign-off of the dirty route | baf2601, C6 and R3 |
| Global route | no overflow | 40,782 after 30 passes (open) | baf2601, G5 (59ce999, G4 the same) |
| Detailed route | no violations | 177,291 after three router iterations (open), every net routed; KLayout: 3 of 27 rules clean | baf2601, R3 (59ce999, R2 the same) |
| Starting utilization | 46% | 46.1% (core 4,721.90 x 1,180.48 um) | baf2601, P20 and R3 |
| Placed cells | about 38,000 | 97,469 placed, 99,670 routed (92,364 synthesized, HASH_HEADS 32) | baf2601, P20 and R3 |
| Scan chains | 8 | 8 stitched, 1,863 and 1,864 registers; all 8 shift on the routed netlist | baf2601, P20 and R3 |
| Four-state outputs after reset | none unknown | none, on the routed netlist | baf2601, R3, `scripts/xcheck.py` |
| Line and branch coverage | 90% | 99.6% of lines, 99.2% of branches | baf2601, sign-off's coverage check in R3 |
| Static IR drop | within 3% per rail | 0.044% on vccd1, 0.040% on vssd1 (0.79 mV) at 96.08 mW, fed at the block's met5 pins; an estimate on the SRAMs' stated power | baf2601, R3 |
| Correlation, estimated against extracted delay | 10% on 95% of nets over 100 um | 9.5% of 16,996 nets at global route, on the dirty route (no fit) | baf2601, R3 |
| Correlation, global-route against sign-off slack | 0.4 ns on the 1,000 worst endpoints | 213 of 1,000 (median +0.694 ns), on the dirty route | baf2601, G5 against R3 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the interface specification, the design plan, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model tests and the generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the technology set-up in `flow/tech/` |
| `scripts/` | the floorplan and scan check, the scan shift simulation, the four-state reset check, the congestion map, the RC fit, the slack correlation, the targets that signoff does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table, run records and layout pictures |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, Verilator 5, Python 3.11 and the sky130A kit in `$PDK_ROOT`.
The flow copies nothing from the kit into the repository.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/caledonia_enc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (with the scan chains), `signoff run --early` on the placed database
and the floorplan and scan check. `make place` runs the flow alone, and `make cts groute droute
finish gds views` goes on to the clock tree, routing, GDS and the hand-off views. Every stage
reruns when the content of its inputs changes.

`make -j 3 signoff` builds to GDS and the views, then runs the whole sign-off in every mode
and corner and the project's own checks: the scan shift simulation and the four-state reset
check on the final netlist, `scripts/targets.tcl` for the targets that signoff does not measure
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

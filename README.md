# caledonia-enc

caledonia_enc is the Tight encoder of our KVM-over-IP controller. It takes rectangles of 24-bit
pixels from the frame reader on a 32-bit valid/ready stream at 75 MHz, counts their colors
through a hash table, picks fill, bitmap, indexed palette, gradient or copy, compresses the
filtered data on four deflate engines with fixed Huffman codes, and sends each rectangle as one
packet on a 64-bit AXI4-Stream at 62.5 MHz. It is one flat sky130hd level with seven SRAM
macros, built with our own Yosys and OpenROAD flow.

![Routed layout of run R12 after its ECO, of the RTL of 4dd9d2c, not signed off](runs/routed_r12_final.png)

The block is not signed off, and no release has been made. The RTL was revised in commits
aa1092e to c55af07 and in 4dd9d2c. A reset of one domain reaches the other only through a
synchronized handshake, so `pix_ready` and the output stage change only at their own clock's
edges, and the output side has the core acknowledge every output reset before it answers
again, so that the core takes an answer only for a request raised after the latest output
reset, whatever the ratio of the clocks. A pixel whose hash lookup meets another color re-reads
the next table entry at once, so each further entry costs one stall cycle. Full-color
compressed data leaves lane 3 of the rectangle buffer once the feeder has passed the word, so no
write-back backlog outlasts a rectangle's data. On the RTL of 4dd9d2c the bench, coverage and
reset path checks pass, and the mutants check fails: it catches 25 of 30 against a bar of 26,
and the fifth survivor is a term of the handshake that no legal input reaches
(`doc/verification.rst`, section Known weaknesses).

The last layout that reached sign-off is R10, of the RTL of c55af07, with the flow of 37972b6 to the
detailed route and of 964c48c from the ECO on. Its sign-off failed on setup at ss in `func`,
on slew and on capacitance, at changed nets that the ECO's incremental global route sent
across the block, and it was stopped before routing, DRC, LVS and the mutants reported. The
ECO now routes such a net inside its pins' box, with met1 only in its pins' cells. The newest
RTL is not signed off. Its layout, R12, is a clean checkout's `make -j 3 signoff` of 7525c70.
It has a global route without overflow and a detailed route with no router violation and no
antenna net, and its ECO route ended without violations after 31 passes (2 hours 21 minutes, against 13 passes for its detailed route). Three antenna rounds, on 302, 42 and 3 nets, then left 0 DRC markers and 0 antenna nets, and finish and GDS followed. The hand-off views were being built when this was written, and the sign-off run and the project's own checks had not started. Sign-off has not run on the RTL of
4dd9d2c. Why the ECO route converges so much more slowly than the detailed route is open
(`runs/README.rst`, section Clean checkout of 7525c70).
`signoff/pending` holds the open items. Of the second review of the reset handshake
(`doc/design_review.rst`), case 1 is repaired, case 2 is a stated limit of the interface
specification, and the two low cases 3 and 4 are open.

## Targets

Figures name their commit and run (`runs/README.rst`). The function figures come from the RTL of
4dd9d2c, in the function checks of b58b43f. Rows that name R10 come from the sign-off run of the
RTL of c55af07 (stopped before routing, DRC and LVS reported), and rows that name R12 from the
layout of the RTL of 4dd9d2c, which has not reached sign-off. The other layout figures come from R6, the clean checkout's
`make -j 3 signoff` on the RTL before aa1092e; G15 is the global route of the tree C9 (609e059), which R6 reproduced; R3 is the
earlier dirty pass of baf2601.

| Target | Statement of work | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at ss 100C 1.60 V | 13.333 ns, WNS >= 0 | -2.518 ns on 58 of 30,605 endpoints, at nets that the ECO's guides detour across the block; open. +1.304 ns at tt. Shift setup +4.028 ns at ss | 37972b6 and 964c48c R10 |
| Output clock, setup at ss | 16.0 ns, WNS >= 0 | met in sign-off | b1d4b06 R6 |
| Hold at ff -40C 1.95 V (and at ss and tt) | >= 0 | met in every mode and corner, worst +0.031 ns at ff | 37972b6 and 964c48c R10 |
| Engine rate (bytes per 1,000 offered cycles) | >= 1000 | 1000: the lowest rate of the 80 rectangles of the workload run's calibration pass, measured from the ports, 65 of them literal-only and 15 with matches, among them quiet-then-literal copy and gradient rectangles whose compressed data end just under the pixel count (962 on the RTL before 1df27a9) | 4dd9d2c, bench run `workload` in the function checks |
| Two rectangles compressing at once | yes | yes, 19 overlapping pairs | 4dd9d2c, bench run `workload` |
| Core clock skew at ss | port registers within 500 ps of the mean | 0.315 ns over 50 port registers, mean insertion 7.605 ns (1.052 ns over all 14,922 registers, the palette's being late) | b1d4b06 R6 |
| Output clock skew at ss | port registers within 500 ps of the mean | 0.053 ns over 152 port registers, mean insertion 3.036 ns | b1d4b06 R6 |
| Global route | no overflow | 0; 0 on the RTL of c55af07; 0 on the RTL of 4dd9d2c with 40% of met1 held back (279 with 45% in R11) | d20f1c6 G15; b1d4b06 R6; 37972b6 G18; 35b9fea R11; 7525c70 R12 |
| Detailed route | no violations | 0 router violations, 0 antenna nets; routing, DRC (KLayout, kit deck, density not checked) and LVS pass. On the RTL of c55af07, 0 router violations and 0 antenna nets at the flow's detailed route and after the ECO's route; its DRC and LVS have not reported. On the RTL of 4dd9d2c, 0 router violations and 0 antenna nets at the flow's detailed route; its ECO route and three antenna rounds ended with 0 router violations and 0 antenna nets; DRC and LVS have not run on it | b1d4b06 R6; 37972b6 and 964c48c R10; 7525c70 R12 |
| Starting utilization | 46% | 46.2% on the frozen core of 4,721.90 x 1,180.48 um (die 4,743.66 x 1,202.24 um) | b1d4b06 R6 |
| Placed cells | about 38,000 (statement of work); about 95,000, within 10%, in the corrected plan and the specification's limits | 98,575 as placed (the targets check of e63c73d on R6's databases); 106,784 on the final database by sign-off's count, 4,323 of them antenna diodes. R6's own targets check, which then counted the final database, failed | e63c73d on b1d4b06 R6 |
| Scan chains | 8 | 8, each shifting 256 bits through on the final netlist | b1d4b06 R6 |
| Four-state outputs after reset | none unknown | none, on the final netlist; none on the synthesized netlist of 4dd9d2c | b1d4b06 R6, `scripts/xcheck.py`; 4dd9d2c R11's synthesis |
| Line and branch coverage | 90% | 99.61% of lines, 99.08% of branches | 4dd9d2c, function checks |
| Static IR drop | within 3% per rail | 0.063% on vccd1, 0.055% on vssd1 at 99.86 mW; estimates on the SRAMs' stated power | b1d4b06 R6 |
| Correlation, estimated against extracted delay | 10% on 95% of nets over 100 um | 10.4% of 17,329 nets at global route with the platform's table, 12.0% with the fit on R5; open | 0244076 R5, reproduced by R6 |
| Correlation, global-route against sign-off slack | 0.4 ns on the 1,000 worst endpoints | 738 of 1,000 (median +0.151 ns optimistic); 504 on R5, 213 on R3's dirty route; open | b1d4b06 R6 |

## Release

No release has been made, and 1.0 is not released. The present RTL (4dd9d2c) has been laid
out to GDS (R12) but not signed off, and the last layout that reached sign-off, R10, is of the
RTL before the repair of the reset handshake and failed sign-off. The release is to come from a clean checkout's
`make -j 3 signoff` that ends with every check passed and SIGNOFF PASS, followed by
`signoff run signoff/caledonia_enc.toml --release`. Until then a user can rely on the interface
specification and the integration notes for the present RTL, and on R6's figures in the table
above only for the RTL before aa1092e.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the interface specification, the design plan (with the correlation note in its section Stage margins and correlation), the design review, the verification plan, the integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench and the bench of the reset path alone |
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

It runs the model's tests, the bench of the reset path alone (`make reset-path-test`, Verilator),
`signoff run signoff/caledonia_enc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (with the scan chains), `signoff run --early` on the placed database
and the floorplan and scan check. `make place` runs the flow alone, and `make cts groute droute eco
finish gds views` goes on to the clock tree, routing, the ECO stage (output port buffers and repair on
sign-off's extraction of the route, then, in a session of its own, every net routed again from the
guides), GDS and the hand-off views. Every stage
reruns when the content of its inputs changes.

`make -j 3 signoff` builds to GDS and the views, then runs the whole sign-off in every mode
and corner and the project's own checks: the scan shift simulation and the four-state reset
check on the final netlist, the check of the hand-off views (`make check-views` alone: LEF,
Liberty and SDC read back into OpenROAD and the block timed as a black box against its port
budgets at each corner and mode, and the GDS compared with the file that sign-off judges),
`scripts/targets.tcl` for the targets that signoff does not measure
(utilization, placed cells, insertion delay and skew), and the two correlation figures. The
checks that need only the layout run beside the sign-off run. Each writes a verdict to
`build/caledonia_enc/own/`, the verdicts are gathered in `verdicts.txt`, and the target passes
only when every check passes. The sign-off check is recorded as passed only on SIGNOFF PASS,
and as OPEN on SIGNOFF OPEN. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make trial-groute` routes
the placed database globally, to judge a placement change in about ten minutes. `make rc-fit`
refits `flow/rc_table.tcl` to OpenRCX extraction of the routed block.

A dirty pass reaches the later stages with limits on make's command line, as in runs G4 to R3:

    make -j 3 signoff ROUTE_OVERFLOW_LIMIT=10000000 ROUTE_ITERATIONS=2 ANTENNA_ROUNDS=0 \
        ROUTE_DRC_LIMIT=100000000 ANTENNA_NET_LIMIT=10000000 ROUTE_THREADS=14 CHECK_THREADS=6

Detailed routing keeps its own thread count, so `THREADS` must not be given on the same
command line, where it would override `ROUTE_THREADS`.
